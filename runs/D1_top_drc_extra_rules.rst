========================================
D1: the kit's extra DRC rules at the top
========================================

The top's sign-off configuration leaves the kit's extra DRC rules out (``[decks] extra_rules = false``), as the
sign-off command does at a release over 10,000 cells; in run S1 they had not finished after 50 minutes on one core.
``make drc-extra`` runs them once on a copy of the configuration with the rules switched on and the patience raised,
in a folder of its own (``build/signoff/channelizer.drc_extra``) and under a time limit of three hours.

It ran on the top's GDS of run P1 (commit ``2f12438``), which is byte for byte the GDS of the release run P2, beside
that run's sign-off, and finished in 4,828 s::

    PASS  drc          3 of 3 items passed, 4828 s
            note: black boxes, not checked inside: lane (passed in .../signoff/lane/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

==================================  ==========  =========
Part of the deck                    Time (s)    Markers
==================================  ==========  =========
main deck, tiled                    343         0
front end, wells                    342, 190    0
extra rules, six parts              308 to      0
                                    4,477
==================================  ==========  =========

All 862 rules ran, against 590 of the main deck in the whole sign-off runs, and none gave a marker. The lanes were
read as black boxes here, as in every top run; the lane's own sign-off runs the extra rules on the lane (0 markers in
run P2). Density rules were not checked.
