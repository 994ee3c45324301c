===========================================================
P1: whole sign-off from a clean checkout, with the C2 match
===========================================================

``make -k signoff`` on a clean clone of commit ``2f12438``, with ``build/`` empty, on four threads. It rebuilt both
levels from synthesis to GDS with the routed clock match of run C2 and the lane output assertion of run M3, ran the
sign-off command at each level and then the project's own checks. It took 71 minutes (4,245 s). ``make handoff``
then took 140 s.

Verdicts
========

The lane signed off. The top passed 30 checks and failed ``record`` alone::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
    SIGNOFF FAIL channelizer (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The aspect-ratio goal came with the locked limits at RTL freeze, after ``runs/signoff.csv`` was last written (run
S2), so the file had no figure for it. A whole run of the top with ``--record`` on the same layout rewrote the top's
rows of ``runs/signoff.csv``, and the release run P2 reads that file.

Every project check passed: scan shift through all 8 chains of the top and both of the lane, the shift exception
proof (42 pins), the latency and four-state benches, the floorplan check, and flat timing, skew and Gray spread at
both corners.

Figures
=======

The layouts were byte for byte those of the development rebuild of run C2 (DEF and GDS of both levels), so the
figures below are also those of run P2, which repeats this run on the release commit.

=======================================  ======================  ======================
Item                                     slow corner             fast corner
=======================================  ======================  ======================
lane setup / hold, func                  +0.842 / +0.290 ns      +3.020 / +0.069 ns
top setup / hold, func                   +0.433 / +0.405 ns      +0.899 / +0.129 ns
flat setup / hold, func                  +0.433 / +0.291 ns      +0.899 / +0.069 ns
flat setup / hold, shift                 +12.44 / +0.406 ns      +16.18 / +0.129 ns
core skew / insertion, flat              0.490 / 3.833 ns        0.250 / 1.759 ns
=======================================  ======================  ======================

The core skew was 0.697 ns at the slow corner in run S2.
