=====================================
S2: whole sign-off run of the top
=====================================

``signoff run signoff/channelizer.toml --record`` on the layout of run T2 (commit ``d1ee1cc``), with the lane of
run L2, then the project's flat checks on the netlists and extraction of both sign-off runs (``make own-checks``
with the sign-off folders, as ``make -k signoff`` runs them). The run took 31 minutes on four threads.

Sign-off
========

Every check that the command judged at the top passed, the kit's main DRC deck included. The ``levels`` check
stays open because the lane's own run ends SIGNOFF OPEN on its listed mutant item::

    PASS  slack        48 of 48 items passed
    PASS  clocks       22 of 22 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    OPEN  levels       0 of 1 items passed
            fail lane: build/signoff/lane/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN channelizer (not signed off): 29 passed; open: levels

===================================  ===============================  ===============================
Item                                 slow corner                      fast corner
===================================  ===============================  ===============================
setup, func                          +0.433 ns                        +0.899 ns
hold, func                           +0.405 ns                        +0.091 ns
setup, shift                         +12.44 ns                        +16.20 ns
hold, shift                          +0.405 ns                        +0.091 ns
===================================  ===============================  ===============================

=====================================  ==============================================================
Item                                   Figure
=====================================  ==============================================================
DRC                                    0 markers, 590 rules of the main deck (extra rules left out)
LVS                                    pass, lanes and SRAM compared at their pins
router violations, antennas            0, 0
static IR drop                         VDD 0.152% (1.82 mV), VSS 0.167% (2.01 mV), share 1%
power, workload                        278.9 mW, of which the SRAMs and lanes' runs 229.8 mW
cells                                  17,604 of the top's own at synthesis, 24,680 placed
whole block                            109,523 logic cells over both levels, 13 SRAMs
coverage                               100% of lines, 99.7% of branches
mutants                                29 of 30 overall, 15 of 20 in control logic
die                                    4,574.88 x 1,134.00 um, 5.188 mm2
=====================================  ==============================================================

The IR figure feeds each rail at its 30 TopMetal2 pin shapes. The lanes' own drop, 0.025% of the 2% share, adds
to it.

Flat checks
===========

Each level with the sign-off run's own extraction: maximum RC at the slow corner, minimum at the fast one. All pass.

=============================  ======================  ======================  ======================
Check                          slow corner             fast corner             limit
=============================  ======================  ======================  ======================
setup, func                    +0.433 ns               +0.899 ns               0
hold, func                     +0.291 ns               +0.069 ns               0
setup, shift                   +12.46 ns               +16.19 ns               0
hold, shift                    +0.368 ns               +0.089 ns               0
core skew / insertion          0.697 / 3.833 ns        0.311 / 1.759 ns        0.7 / 5.1 ns
rx skew / insertion, worst     0.089 / 1.226 ns        0.038 / 0.509 ns        0.5 / 2.7 ns
APB skew / insertion           0.037 / 1.116 ns        0.016 / 0.465 ns        0.5 / 2.7 ns
Gray pointer spread, worst     0.063 ns                0.020 ns                1.0 ns
lane alone, core skew          0.187 ns                0.084 ns                0.2 ns (share)
=============================  ======================  ======================  ======================

The core skew passes by 3 ps at the slow corner. The flow's nominal extraction read 0.659 ns (run T2), and the
maximum-RC extraction spreads the taps' long trees against the lanes' buffers further. Totals of negative slack
are 0 in every mode and corner, flat and at sign-off.
