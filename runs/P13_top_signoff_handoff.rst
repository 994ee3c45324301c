==================================================================
P13: the mended top signed off at both grades, and its hand-off
==================================================================

Run P13 signs off the four configurations on run P12's layouts with the corrected locked main bench, runs every
project check at both grades, gathers and checks the hand-off of both levels at both grades, and runs the kit's
density rules on both levels and its extra DRC rules on the top (runs D8 to D10). It was made on this machine, in
the build that run P12 left, on the tree of commit ``f921b82``:

- ``make lane-gds lane-abstract channelizer-gds`` found every stage of both levels up to date with the content of its
  inputs (run P12's layouts) and wrote the two streams again;
- ``make -k -j4 signoff-run-lane signoff-run-lane_150 SIGNOFF_FLAGS=--record``, then ``make -k -j2
  signoff-run-channelizer signoff-run-channelizer_150 SIGNOFF_FLAGS=--record`` (1,777 s) once the lane's runs had
  ended;
- ``make -k own-checks`` (419 s), ``make handoff`` and ``make -k handoff-check`` (425 s together, exit 0);
- ``make -k drc-density`` (runs D8 and D9; exit 2 on the density rules below) and ``make drc-extra`` (run D10,
  exit 0).

The lane's runs started at commit ``12101ee``; no file that they read changed after it. Every figure that the four
runs wrote to ``runs/signoff.csv`` equals run P12's.

Verdicts
========

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS channelizer_150: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending`` holds no row of these configurations' checks; its four rows are the project's own (the lane's
and the top's cell counts against the plan, the block's, and the lane's balanced skew).

Every project check passed at both grades:

=======================================  =====================================================================
Check                                    Result
=======================================  =====================================================================
scan chains and shift (lane, top)        0 mismatches; top 1,144, 1,144, 1,144, 1,141 and 4 x 3,505, lane
                                         1,753 and 1,752, equal to the scan target
shift hold exception                     PASS, 40 excepted pins
latency, four-state, gate test, shadow,  pass; the broken-gate run fails on the broken gate, as it must
rotation port, phase excursion benches
reset domains of the synthesized top     pass: rules 1 and 2 hold (4,573 registers, 762 with an asynchronous
                                         reset, 43 first stages)
floorplan checks, revision code 0x03     pass; 30 and 20 whole clusters, every logic cell within 203.0 um
                                         (top) and 205.2 um (lane) of one; 661 and 605 tie cells of at most 8
                                         pins
pins and places                          pin order and LEF pins of both levels equal to release 1.2's; macro
                                         and lane places equal to release 1.4's
hold cells by mode                       lane 287, 3 timed in shift alone; top 331, 7 in shift alone
lane insertion against budget views      0.000 ns apart at every corner (at most 0.06)
flat timing, skew, Gray spread,          PASS at both grades, both corners and both modes
boundary hold, power by group
bench on the routed netlists             12 runs passed at 137.5 MHz and 12 at 150 MHz, 0 failed
=======================================  =====================================================================

The main bench
==============

The lock holds a corrected main bench. In ``rotation_stop``, three checks ("compare of port 1 after the new fill",
"compare of port 2 after the new fill", "compare of port 0 after the remap") read ``STATUS`` bits 14:13 once after
the ``REMAP`` poll that first shows the rotation compare state; a compare lasts one output frame (427 ns at 150 MHz)
and a poll and a read take about 240 ns each, so that read can fall after the decision. The corrected bench's task
``compare_then_move`` takes the compared port or the next one in that read and reads on until the port moves (ports
and registers, Rotation port). With it the run ``reset_in_flight`` then ``rotation_stop``, which failed at 150 MHz
in run P12, passes in the sign-off runs at both grades, on the RTL and on the synthesized and final netlists, and in
the project's bench on the routed netlists at both grades.

Coverage and mutants by the sign-off runs:

===================  ==============================  ==============================
Configuration        Coverage, lines and branches    Mutants, all and control
===================  ==============================  ==============================
``channelizer``      99.8%, 98.5%                    30 of 30, 17 of 20
``channelizer_150``  99.8%, 98.5%                    30 of 30, 17 of 20
``lane``             100%, 98.75%                    28 of 30, 18 of 20
``lane_150``         100%, 98.75%                    28 of 30, 17 of 20
===================  ==============================  ==============================

The top's two uncovered lines are the retime of ``rtl/elastic_buffer.sv``, which the phase excursion bench covers.
The lane's one control mutant apart between the grades is ``rtl/lane.sv:48: frame is never reset``: the sign-off
command sets it aside in ``lane`` after a proof of 7.9 s (``mutants/proofs/spread93.log`` of the run), and in
``lane_150`` the same proof had not ended at its limit of 9 s of CPU time, so the mutant counts as a survivor there.
The lane's RTL and bench are those of run P11.

The first runs
===============

The four configurations were first started side by side. ``channelizer`` then read the lane's ``report.json`` while
the lane's own run had emptied its folder, and failed power, ir, drc, lvs and levels ("macro.report: there is no file
build/signoff/lane/report.json"); ``make -k signoff`` runs the lane's configurations before the top's for that
reason. The first ``channelizer_150`` run read ``signoff/pending`` with its four rows still in, and its bench item
failed on the row, under which nothing failed ("remove the row"); it was stopped, as was a second one started before
``lane_150`` had ended. The verdicts above are of the runs made after the lane's.

Timing, power and drop
======================

=============================================  ====================  ====================
Figure                                         150 MHz               137.5 MHz
=============================================  ====================  ====================
lane setup, hold at sign-off                   +0.675, +0.118 ns     +1.262, +0.118 ns
top setup, hold at sign-off                    +0.480, +0.120 ns     +0.480, +0.120 ns
flat setup func slow, hold func fast           +0.480, +0.119 ns     +0.480, +0.119 ns
flat shift setup slow, hold fast               +10.999, +0.119 ns    +10.999, +0.119 ns
clock gating checks, flat, setup and hold      +1.518, +0.417 ns     +2.106, +0.417 ns
block power, workload, typical corner          246.86 mW             227.97 mW
lane power                                     50.10 mW              46.26 mW
top drop, VDD and VSS                          0.176%, 0.187%        0.162%, 0.173%
lane drop, VDD and VSS                         0.029%, 0.028%        0.027%, 0.026%
=============================================  ====================  ====================

Flat clock latency, mean (latest), and skew at the slow corner with maximum RC: ``core_clk`` 3.500 (3.930) ns, skew
0.678 ns with the 13 scheduled macros and 0.622 ns balanced; ``rx0_clk`` 1.217 (1.328), 0.170 ns; ``rx1_clk``
1.298 (1.387), 0.149 ns; ``rx2_clk`` 1.178 (1.267), 0.111 ns; ``apb_pclk`` 1.102 (1.173), 0.045 ns. At the fast
corner with minimum RC: ``core_clk`` 1.563 (1.728) ns, 0.274 and 0.265 ns; the rx and APB clocks 0.016 to 0.065 ns.

Hand-off
========

``make handoff`` gathered 46 files, listed with size and sha256 in ``build/handoff/manifest.txt``: for each level its
GDS, LEF, routed netlist, the sign-off extraction at three RC corners, the constraints of ``func``, ``func_150`` and
``shift`` at three corners, the timing views of both grades at three corners, the clock arrivals of the reference
registers and the pin order. ``make -k handoff-check`` passed:

- flat on the delivered netlists and sign-off extractions the hand-off constraints give every port the same worst
  setup and hold slack as the committed constraints, 0.0000 ns apart on all 118 ports of the lane and all 283 of the
  top, in ``func`` at 7.2727 ns and at 6.6667 ns and in ``shift`` at 40 ns, at the slow, typical and fast corners
  (18 comparisons, each ``PASS port timing``);
- the read-back of the timing views in a wrapper wrote its table for every level, mode and corner. In ``func``, the
  mode whose constraints the views are written from, the top's port groups lie within 0.114 ns of flat setup and
  0.093 ns of flat hold (the stream outputs the furthest, the views the more pessimistic), and the lane's within
  0.043 and 0.024 ns; the reset groups, timed for recovery alone, have 0.49 to 1.19 ns more slack on the views than
  flat. In ``shift`` the top's beam, APB and reset groups are timed on one side only (``one-side`` in the table).

Density and extra DRC (runs D8 to D10)
======================================

Runs D8 and D9 are ``make drc-density`` on the lane (520 s) and the top (1,924 s). Both ran the 590 rules of the main
deck with the density rules, and the 12 density rules fail for want of fill, as in runs D5 and D6: the block carries
no fill, which chip integration adds. Every other rule passes (``deck``, ``gds/wires`` and ``gds/cells`` pass).

=============  ==================================================  =========  =========
Rule           What                                                Lane (D8)  Top (D9)
=============  ==================================================  =========  =========
AFil.g         global Activ density at least 35%                   34.05%     33.43%
M1.j           global Metal1 density at least 35%                  27.25%     26.57%
M2.j to M5.j   global Metal2 to Metal5 density at least 35%        11.41% to  10.41% to
                                                                   18.43%     18.25%
TM1.c, TM2.c   global TopMetal1 and TopMetal2 density at least     20.15%,    17.49%,
               25%                                                 0.00%      21.13%
M2Fil.h to     Metal2 to Metal5 with filler at least 25% in each   3 windows  22 windows
M5Fil.h        800 x 800 um window                                 each       each
=============  ==================================================  =========  =========

Run D10 is ``make drc-extra`` on the top: all 862 rules, the kit's extra ones included, in 4,003 s, and none gave a
marker (``PASS  drc  3 of 3 items passed``). The lanes were read as black boxes, as in every top run; the lane's own
sign-off runs (``lane`` and ``lane_150``) run the extra rules on the lane.

Pictures
========

The layouts are run P12's, and so are ``runs/channelizer_routed.png``, ``runs/channelizer_spares.png``,
``runs/lane_routed.png`` and ``runs/lane_spares.png``; they were not made again.
