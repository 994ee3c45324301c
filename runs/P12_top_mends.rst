=======================================================
P12: the top's three RTL mends, laid out and signed off
=======================================================

Run P12 signs off the top as mended after release 1.6 (``doc/specification.rst``, Resets, Elastic buffers and
Admitted ports), laid out again over release 1.6's lane, at both grades. It is two parts on this machine with
``build/`` empty at the start of the session:

- the lane: ``make -k signoff SIGNOFF_FLAGS=--record`` on commit ``da5adc3`` built both levels from committed files
  and signed off ``lane`` and ``lane_150``; no file that the lane's build or sign-off reads changed after that
  commit. Every figure of both runs equals run P11's in ``runs/signoff.csv``, and the routed lane's picture and
  spare picture are equal to run P11's files byte for byte;
- the top: ``make -k signoff-channelizer own-checks SIGNOFF_FLAGS=--record`` on commit ``ae7f1d8``, after the top's
  layout was rebuilt there (``make channelizer-gds``), which signed off ``channelizer`` and ``channelizer_150``
  and ran every project check at both grades.

Trials Z1 to Z5 are the top layouts before it, on the commits named below; their failures led to the flow changes
of commits ``14f6404``, ``f6ece2f``, ``acd4e73``, ``f17c89d`` and ``ae7f1d8``.

Verdicts
========

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN channelizer_150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
        not applicable: frozen, rebuilt, faults, record

``channelizer_150`` is open on one run of the locked bench alone (below, and ``signoff/pending``); every other item
of its run passed. Every project check passed at both grades but one, the main bench on the routed netlists at
150 MHz, which fails the same run:

=======================================  =====================================================================
Check                                    Result
=======================================  =====================================================================
scan chains and shift (lane, top)        0 mismatches; top 1,144, 1,144, 1,144, 1,141 and 4 x 3,505, lane
                                         1,753 and 1,752, equal to the scan target
shift hold exception                     PASS
latency, four-state, gate test, shadow,  pass; the broken-gate run fails on the broken gate, as it must
rotation port, phase excursion benches
reset domains of the synthesized top     pass: rules 1 and 2 hold (4,573 registers, 762 with an asynchronous
                                         reset, 43 first stages)
floorplan checks, revision code 0x03     pass
pins and places                          pin order and LEF pins of both levels equal to release 1.2's; macro
                                         and lane places equal to release 1.4's
hold cells by mode                       lane 287, 3 timed in shift alone; top 331, 7 in shift alone
lane insertion against budget views      0.000 ns apart at every corner (at most 0.06)
flat timing, skew, Gray spread,          PASS at both grades, both corners and both modes
boundary hold, power by group
bench on the routed netlists             12 runs passed at 137.5 MHz; 11 passed and 1 failed at 150 MHz
                                         (``reset_in_flight`` then ``rotation_stop``, the pending run)
=======================================  =====================================================================

The three faults
================

Port readmission after a late phase excursion (``make excursion-check``)
--------------------------------------------------------------------------

``tb/excursion_tb.sv`` moves port 0's rx edges N samples late along a half cosine over 3 us, holds 1 us and returns
over 3 us, with ports 1 and 2 steady, coefficients loaded and ``CTRL.run`` at 1. On commit ``344cf28`` (release
1.6's RTL) it failed for N = 8, 9 and 10 and passed for 6 and 12; on the mended RTL all five pass:

====  ===========================================  ============================================================
N     Commit ``344cf28``                           Mended RTL
====  ===========================================  ============================================================
8     dropped at frame 3.5, never readmitted       dropped at frame 3.5, readmitted at frame 11.9 on a branch 0
                                                   slot, stream 0 valid 608 cycles later (due 602 to 634)
9     dropped at frame 3.3, never readmitted       dropped at frame 3.3, readmitted at frame 12.9, 608 cycles
10    dropped at frame 3.2, never readmitted       dropped at frame 3.2, readmitted at frame 12.9, 608 cycles
6     readmitted at frame 4.9, 608 cycles          the same
12    readmitted at frame 13.9, 608 cycles         readmitted at frame 12.9, 608 cycles
====  ===========================================  ============================================================

The failing runs printed ``FAIL port 0 not readmitted 24 frames after d(t) is back at 0 (bound 4)`` and ``FAIL
stream 0 not valid again by the end of the run``. Frames count from the start of the excursion, which lasts 15.0
frames. Ports 1 and 2 stayed admitted in every run, and ``ALIGN_LOST`` counted port 0's drops (1 or 2).

Reset domains (``make reset-domains-check``)
--------------------------------------------

RTL simulation gives every register the same value at a reset and cannot show either crossing, and the simulator
was not run on netlists with timing checks for it. The test is the check of the synthesized top's reset domains
(``flow/lib/reset_domains.py``, ``flow/lib/README.rst``): rule 1 for the resets that reach another domain's
registers, rule 2 for the coefficient macro's inputs. Its tests on small netlists pass, and each bad netlist fails.

=============================  ============================================  ============================================
Netlist                        Rule 1                                        Rule 2
=============================  ============================================  ============================================
commit ``344cf28``             602 violations: the APB side's ``waiting``,   136: ``A_MEN``, ``A_REN``, ``A_WEN``,
(4,569 registers, 932 with     ``apb_pready``, ``apb_pslverr`` and           ``A_ADDR`` and ``A_DIN`` through logic from
an asynchronous reset)         ``apb_prdata`` sample ``u_ready_sync.q``,     ``read_enable``, ``read_address``,
                               ``u_acknowledge_sync.q``, ``bus_request``,    ``held_valid``, ``held_address``,
                               ``bus_read_data`` and ``bus_refused``, which  ``load_valid``, ``load_address``,
                               ``rst_n`` and the core soft reset change at   ``COEF_DATA0``, ``COEF_DATA1`` and
                               once; every register that a core write sets   ``INJECT``, which the core reset changes at
                               samples ``u_request_sync.q`` and              once
                               ``bus_acknowledge``, which ``apb_presetn``
                               changes at once; the deskew lines sample
                               ``read_valid``, which a link soft reset
                               changes at once
mended RTL (4,573 registers,   none                                          none
762 with an asynchronous
reset, 43 first stages)
=============================  ============================================  ============================================

The locked main bench's ``reset_in_flight`` check ("the read took N waits", at most 3) measured 1 wait on commit
``344cf28`` and measures 3 on the mended RTL (the simulator, a copy of the bench that prints the figure): the core
reset now reaches the APB side through the two stages of the ready synchronizer. The ports and registers bound of
4 APB cycles holds. ``CORE_STATE`` after a release still reads 0 at the fourth APB edge and 1 at the sixth.

Coverage of the top by the main bench is 99.8% of lines and 98.5% of branches at 137.5 MHz; the two lines that
it misses are the retime of ``rtl/elastic_buffer.sv``, which the main bench never reaches and the phase excursion
bench does. Mutants of the top: 30 of 30 overall and 17 of 20 in control logic; the three survivors are those of
earlier releases (``runs/P6_release.rst``): the remap's ``frame_agree`` never reset, elastic buffer 1's ``read_i``
loaded in the decide cycle, and the frame activity flag's restart inverted, which ``tb/shadow_tb.sv`` catches. The
request synchronizer's first stage, an earlier survivor, no longer has a reset to mutate.

The pending 150 MHz run
=======================

The locked bench's run ``reset_in_flight`` then ``rotation_stop`` fails at 150 MHz in the check "compare of port 1
after the new fill": it reads ``STATUS`` bits 14:13 one transfer after the ``REMAP`` poll that first shows the
rotation compare state and expects the compared port, but the compare lasts one output frame (427 ns at 150 MHz)
and a poll and the read take 240 ns each. The 80 ns that the ``reset_in_flight`` read now takes more moves every
later transfer against the rx frames. In the simulator, with the bench copied to print its reads, the poll at
140,382.3 ns showed the compare and the read at 140,622.3 ns gave port 2; on commit ``344cf28`` the poll at
140,302.3 ns and the read at 140,542.3 ns gave port 1. The ports and registers document (Rotation port) tells
software that reads near a decision to accept either port. The run passes at 137.5 MHz. The bench item, and the
coverage, mutants and netlist simulation items that stop on the same run, stand in ``signoff/pending``, and the own
bench on the routed netlists at 150 MHz fails the same run.

Timing at both grades
=====================

=============================================  ====================  ====================
Figure (top and flat, lane as in run P11)      150 MHz               137.5 MHz
=============================================  ====================  ====================
lane setup, hold at sign-off                   +0.675, +0.118 ns     +1.262, +0.118 ns
top setup, hold at sign-off                    +0.480, +0.120 ns     +0.480, +0.120 ns
top reset recovery at sign-off                 +0.910 ns             +1.498 ns
flat setup func slow, hold func fast           +0.480, +0.119 ns     +0.480, +0.119 ns
flat shift setup slow, hold fast               +10.999, +0.119 ns    +10.999, +0.119 ns
clock gating checks, flat, setup and hold      +1.518, +0.417 ns     +2.106, +0.417 ns
=============================================  ====================  ====================

The top's worst setup endpoint at both grades is the Gray pointer bound, ``g_port[2]`` read pointer bit 3 to its
first stage. The layout's reset budget leaves the lanes' ``rst_n`` pins 1.3 to 3.6 ns after their sources on the
flow's extraction against 6.12 ns. Flat skew, which does not depend on the grade: core clock 0.622 ns balanced and
0.678 ns with the 13 scheduled macros at the slow corner (latest 3.930 ns), 0.265 and 0.274 ns at the fast corner.

Power, cells and area
=====================

Workload run, typical corner: block 227.97 mW at 137.5 MHz and 246.86 mW at 150 MHz (226.90 and 245.70 mW in
release 1.6), lane 46.26 and 50.10 mW as before. The top synthesizes to 12,012 cells (11,857 in release 1.6) and
places 17,815 of the function (17,278), 16 of the revision code and 540 spares; its standard-cell area is 431,631
um2 (426,297). The block places 107,631 cells of the function (4 x 22,454 + 17,815).

Layout trials
=============

=====  ===========  ==================================================  ==========================================
Trial  Commit       Result                                              Cause and change
=====  ===========  ==================================================  ==========================================
Z1     ``da5adc3``  ``channelizer`` and ``channelizer_150`` FAIL on     the repair before routing estimated the
                    electrical: slew at ``u_lane3/test_mode`` 3.285 ns  wires while case analysis held
                    and ``u_lane2/test_mode`` 3.023 ns against 2.483    ``test_mode`` constant, which leaves that
                    ns, slow corner                                     net without wires; commit ``14f6404``
                                                                        estimates after lifting it
Z2     ``3a4e72c``  ``channelizer`` PASS, ``channelizer_150`` OPEN;     over the lanes' views the reset path ends
                    flat timing FAIL: ``rst_n`` to ``u_lane3``'s        at a lane pin whose setup arc folds in
                    reset synchronizer -0.811 ns at 150 MHz, -0.205 ns  the lane's insertion; commit ``f6ece2f``
                    at 137.5 MHz, through 30 small slew-repair buffers  budgets the path to the lane pins for the
                    over 4.2 mm; the scan target (one flop more a       layout, and commit ``7eb7f7c`` moves the
                    chain) and the cell class of the macro clock lead   scan target and adds the cell class
                    buffer also failed
Z3     ``7eb7f7c``  flat timing FAIL at 150 MHz: the core soft reset    commit ``acd4e73`` budgets the paths from
                    bit ``reset_control[0]`` to ``u_lane3``'s           the APB clock too
                    synchronizer -0.064 ns (+0.542 ns at 137.5 MHz)
Z4     ``acd4e73``  both FAIL on electrical in shift:                   ``scan_in[*]`` held constant in the
                    ``scan_in_buffer_2/X`` 648.7 fF against 600 fF;     estimate as ``test_mode`` was; commit
                    flat timing passed (+0.343 ns at 150 MHz, +0.484    ``f17c89d`` lifts them too
                    ns at 137.5 MHz); flat core skew FAIL, 0.731 ns
                    with the macros' offsets and 0.668 ns balanced
Z5     ``f17c89d``  both FAIL on electrical: slew at the roots of the   ``scan_en`` held constant in the estimate;
                    planned scan enable tree, ``scan_enable_3_2/A``     commit ``ae7f1d8`` lifts it too
                    4.38 ns against 2.507 ns
=====  ===========  ==================================================  ==========================================

The sign-off runs of Z1 also failed the 150 MHz bench run that now stands in ``signoff/pending`` (below).
The first lane sign-off runs of the session were started while the RTL was being edited and failed on a bench that
did not build; they were run again on commit ``da5adc3``.

Not run
=======

``make handoff`` and ``make -k handoff-check`` were not run on this layout, so the hand-off of release 1.6 (run
P11) does not describe it; neither were the kit's extra DRC and density rules (``make drc-extra``, ``make
drc-density``). The pictures ``runs/channelizer_routed.png`` and ``runs/channelizer_spares.png`` were made from run
P12's build.
