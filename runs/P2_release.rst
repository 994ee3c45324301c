=========================
P2: release 1.0 run
=========================

``make -k signoff``, ``make handoff`` and ``make -k handoff-check`` on a clean clone of commit ``7a1e8fb``, with
``build/`` empty, on four threads. Both levels were built from RTL to GDS, the sign-off command ran at each level,
and every project check ran on the result. ``make -k signoff`` took 80 minutes (4,791 s), ``make handoff`` 126 s and ``make -k handoff-check`` 132 s.

Release 1.0 contains the RTL frozen at ``537d5ae`` with the lane output assertion (run M3), both levels' layouts
with the routed clock match (run C2), the sign-off configurations and locked limits, and the hand-off of both levels.
Commits after ``7a1e8fb`` change documents, run records and the wording of the hand-off
scripts' comments and messages; ``make handoff`` and ``make -k handoff-check`` on P2's layout gave the same 34 files
and the same 12 passing comparisons after that change.

Verdicts
========

::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS channelizer: 31 passed; not applicable: frozen, rebuilt, faults

The design is signed off at both levels: every check that the sign-off command judged passed, the top's ``levels``
check read the lane's passing run, and every project check passed:

=====================================================  ==========================================================
Project check                                          Result
=====================================================  ==========================================================
scan shift, ``lane-scan-check``                        2 chains of 1,753 and 1,752 flops, 0 mismatches
scan shift, ``channelizer-scan-check``                 8 chains, 4 lockup latches, 0 mismatches
shift exception proof, ``sync-exception-check``        42 excepted pins, 0 failed
fixed latencies, ``latency-check``                     4 cycles on every path, lane and assignment
four-state run, ``xcheck``                             pass
floorplan check, ``channelizer-check-place``           0 failed
flat timing, func and shift, both corners              pass, TNS 0
clock skew and insertion, both levels, both corners    pass
Gray pointer spread, both corners                      pass, 6 buses
hand-off constraints against the committed ones        0.0 ps apart on every port, 12 runs
hand-off read-back                                     pass (differences below)
=====================================================  ==========================================================

Figures
=======

Timing, sign-off command (TNS is 0 in every mode and corner):

=========  ======  =================  =================  =================  =================
Level      Corner  Setup func (ns)    Hold func (ns)     Setup shift (ns)   Hold shift (ns)
=========  ======  =================  =================  =================  =================
lane       slow    +0.842             +0.290             +16.69             +0.313
lane       fast    +3.020             +0.069             +18.40             +0.075
top        slow    +0.433             +0.405             +12.36             +0.405
top        fast    +0.899             +0.129             +16.17             +0.129
=========  ======  =================  =================  =================  =================

Timing, flat (top with the four lanes' netlists and each level's sign-off extraction; TNS 0):

======  =================  =================  =================  =================
Corner  Setup func (ns)    Hold func (ns)     Setup shift (ns)   Hold shift (ns)
======  =================  =================  =================  =================
slow    +0.433             +0.291             +12.44             +0.406
fast    +0.899             +0.069             +16.18             +0.129
======  =================  =================  =================  =================

Clocks, flat (skew, with the timer's pessimism credit, and insertion, in ns):

===========  ==================  ==================  ============
Clock        slow, max RC        fast, min RC        Limit
===========  ==================  ==================  ============
core_clk     0.490 / 3.833       0.250 / 1.759       0.7 / 5.1
lane alone   0.187 / 1.197       0.084 / 0.513       0.2 / 5.1
rx0_clk      0.084 / 1.191       0.038 / 0.496       0.5 / 2.7
rx1_clk      0.089 / 1.211       0.032 / 0.496       0.5 / 2.7
rx2_clk      0.082 / 1.226       0.033 / 0.509       0.5 / 2.7
apb_pclk     0.038 / 1.117       0.016 / 0.465       0.5 / 2.7
===========  ==================  ==================  ============

Gray pointer spread: at most 0.063 ns at the slow corner and 0.020 ns at the fast one, against 1.0 ns, on all six
buses.

======================================  ====================================  ====================================
Item                                    lane                                  top
======================================  ====================================  ====================================
DRC                                     0 markers, 862 rules, extra rules     0 markers, 590 rules of the main
                                        included                              deck (extra rules: run D1)
LVS                                     pass                                  pass, lanes and SRAM at their pins
router violations, antennas             0, 0                                  0, 0
IR drop VDD / VSS                       0.025% / 0.022% (share 2%)            0.152% / 0.167% (share 1%)
power, workload, typical                56.8 mW                               279.0 mW, SRAMs and lanes 229.8 mW
cells at synthesis / placed             24,860 / 28,752                       17,604 / 24,637
utilization placed                      60.2%                                 89.3% of the core with the lanes
die                                     1,127.04 x 903.42 um, 1,018,190 um2   4,574.88 x 1,134.00 um,
                                                                              5,187,914 um2, aspect 4.03
coverage, lines / branches              100% / 100%                           100% / 99.7%
mutants, overall / control              26 of 30 / 14 of 20                   29 of 30 / 15 of 20
======================================  ====================================  ====================================

The handover test (``test=remap``) passed on the RTL and, in sign-off's ``gatesim`` check, on the synthesized and
final netlists of both levels, from three random starts and from all ones (24 of 24 items at each level).

Power grid (finding C4)
=======================

pdngen reported no via it could not make in the lane, in this run or in the development rebuild, and the lane's
grid check found no pin or shape cut off. Each upright history macro's 68 Metal4 supply stripes of each net carry
three stacked vias to the TopMetal1 straps, on the east macro as on the west one (counted in the lane's DEF).

At the top pdngen reported two TopMetal1 to TopMetal2 vias that it could not make (``pdn_failed_vias.txt``), at
x 1138.26 to 1140.46 um and 3431.94 to 3434.14 um, y 71.60 to 71.93 um. Each lies at the south end of a VDD
TopMetal1 strap in a channel between lanes (y 71.60 to 990.99 um), where the strap overlaps the VDD TopMetal2 strap
at y 69.93 um by 0.33 um, while a TopVia2 with its enclosure needs about 2 um. Each of the two straps still has 24
TopVia2 vias, one on every VDD TopMetal2 strap that it crosses whole. The grid and IR checks pass, so the grid is left
as it is.

Hand-off
========

``build/handoff`` held 34 files and ``manifest.txt`` with each file's size and sha256:

==================================  ============
File                                Bytes
==================================  ============
lane.gds                              36,238,216
lane.lef                                  55,268
lane_slow.lib                            375,390
lane_typ.lib                             375,245
lane_fast.lib                            375,993
lane.v                                 4,953,474
lane_maxrc_slow.spef                  29,026,323
lane_nominal_typ.spef                 29,026,320
lane_minrc_fast.spef                  29,026,323
lane.func.slow.sdc                         1,853
lane.func.typ.sdc                          1,844
lane.func.fast.sdc                         1,837
lane.shift.slow.sdc                        1,792
lane.shift.typ.sdc                         1,783
lane.shift.fast.sdc                        1,776
lane_clock_arrivals.txt                      642
lane_pin_order.csv                         6,707
channelizer.gds                       73,701,568
channelizer.lef                          109,125
channelizer_slow.lib                     884,301
channelizer_typ.lib                      899,296
channelizer_fast.lib                     897,779
channelizer.v                          4,788,892
channelizer_maxrc_slow.spef           30,358,769
channelizer_nominal_typ.spef          30,358,766
channelizer_minrc_fast.spef           30,358,769
channelizer.func.slow.sdc                  6,423
channelizer.func.typ.sdc                   6,425
channelizer.func.fast.sdc                  6,401
channelizer.shift.slow.sdc                 2,765
channelizer.shift.typ.sdc                  2,756
channelizer.shift.fast.sdc                 2,759
channelizer_clock_arrivals.txt             1,911
channelizer_pin_order.csv                 11,285
==================================  ============

The read-back of the Liberty views against flat timing, func, at the three corners, is in ``doc/integration.rst``
(Accuracy of the views).

Open
====

- The cell counts stand in ``signoff/pending`` against the plan's estimates (lane, top and block rows), as the sign-off
  command's own size check passes against its bars.
- The kit's density rules were not checked at either level; the extra rules at the top passed in run D1.
- The views' stream and APB outputs read 50 to 170 ps pessimistic against flat timing, for a cause not found.
- The lane's six control-logic mutant survivors were not examined; the control draw passes its bar.
