==============================
P6: release run of release 1.3
==============================

Run P6 is ``make -k signoff`` on a clean clone of commit ``9d4e8a3`` with ``build/`` empty (4,141 s on four
threads), then ``make handoff`` (127 s), ``make -k handoff-check`` (124 s) and ``make
spares-picture runs-pictures``. It built both levels from their sources, signed off the lane and the top, and ran
every project check on the sign-off runs' netlists and extraction. Release 1.3 is a new layout of both levels with
release 1.2's function, spare cells and a revision code; release 1.2's figures below are run P4's.

Verdicts
========

::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS channelizer: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks all passed:

=======================================  =====================================================================
Check                                    Result
=======================================  =====================================================================
scan chains and shift (lane, top)        0 mismatches on every chain; lane chains 1,753 and 1,752, top chains
                                         1,143, 1,143, 1,143, 1,140 and 4 x 3,505, equal to the scan target
shift hold exception                     PASS, 42 excepted pins
latency, four-state, gate test benches   pass; the broken-gate run fails as it must
shadow-counter bench                     pass (``tb/shadow_tb.sv``)
floorplan checks, placed (lane, top)     0 failed, the spare rules and the revision code's place included
floorplan checks after the trees         0 failed: every spare flop on an ungated leaf of ``core_clk``
revision code in the final netlist       pass: 0x02, each of the eight nets reaches its ``apb_prdata`` register
pins against release 1.2                 both pin-order files equal; both LEFs' outlines and pins equal
main bench on the routed netlists        12 runs pass, no failing check
flat timing, skew, Gray spread, power    PASS at both corners, spare flops included
=======================================  =====================================================================

Targets against release 1.2
===========================

=======================================  ==========================  ==========================
Figure                                   Release 1.3 (P6)            Release 1.2 (P4)
=======================================  ==========================  ==========================
lane setup / hold, sign-off              +0.747 / +0.128 ns          +0.904 / +0.039 ns
top setup / hold, sign-off               +0.453 / +0.121 ns          +0.197 / +0.138 ns
flat func slow setup / hold              +0.442 / +0.390 ns          +0.197 / +0.233 ns
flat func fast setup / hold              +0.905 / +0.127 ns          +0.907 / +0.039 ns
flat shift setup, at least               +9.615 ns                   +9.653 ns
flat shift hold, at least                +0.028 ns (APB outputs)     +0.098 ns
clock gating checks setup / hold         +1.452 / +0.411 ns          +1.153 / +0.464 ns
core skew / insertion, slow              0.555 / 3.929 ns            0.489 / 4.050 ns
core skew / insertion, fast              0.259 / 1.742 ns            0.237 / 1.817 ns
lane skew, slow / fast                   0.193 / 0.083 ns            0.189 / 0.091 ns
rx and APB skew / insertion, at most     0.194 / 1.406 ns            0.142 / 1.371 ns
Gray spread, slow / fast                 0.021 / 0.014 ns            0.020 / 0.008 ns
IR drop, top / lane                      0.178% / 0.023%             0.162% / 0.036%
lane power                               45.8 mW                     45.6 mW
block power                              226.9 mW                    225.3 mW
spare cells' power, block                0.8 mW (0.4%)               no spares
lane cells, synthesis / placed           19,047 / 23,886             19,047 / 23,114
top cells, synthesis / placed            11,887 / 19,120             11,894 / 18,799
coverage, lines / branches               100% / 98.75% lane,         100% / 99.4% top
                                         99.4% top
mutants, all / control                   lane 28 of 30, 18 of 20;    top 30 of 30, 15 of 20
                                         top 30 of 30, 16 of 20
DRC, LVS, antennas                       clean at both levels        clean at both levels
=======================================  ==========================  ==========================

The lane's setup slack fell by 0.16 ns with the new layout; its worst path now runs from a filter coefficient to a
filter product register (``u_filter.coefficients[26]`` to ``u_filter.product_q[2][22]``). The
lane's fast-corner hold, +0.039 ns in releases 1.1 and 1.2 on the history SRAMs' data pins, is +0.128 ns with the
routed hold ECO. The top's setup slack rose by 0.26 ns: release 1.2's worst path was the ECO's counter carry chain,
which a full layout places and repairs with the rest; release 1.3's worst is the coefficient macro's read data into
``u_coef_store.word[52]``. The flat shift hold is smallest on the APB read data outputs,
from ``u_apb_slave.apb_prdata[15]`` to its port (+0.028 ns at the fast corner).

Spare cells
===========

=======================================  ==========================  ==========================
Figure                                   Lane                        Top
=======================================  ==========================  ==========================
clusters, cells                          20, 360                     30, 540
farthest logic cell from a whole         203.3 um (``_16366_``)      209.3 um (``load_slew21911``)
cluster (at most 250 um)
spares in a forbidden region             0 (history pin strips)      0 (lane channels, the
                                                                     coefficient macro's strip)
largest tie fanout (at most 8)           8, 494 tie cells            8, 815 tie cells
spare flops on a gated leaf              0 of 20                     0 of 30
spare flops within 10 ps of their        17 of 20 shared a leaf and  20 of 30 shared a leaf and
leaf's other sinks                       were within it; 3 alone     were within it; 10 alone
power                                    0.148 mW                    0.222 mW
=======================================  ==========================  ==========================

In the flat top, 22 of the 110 spare flops are alone on their leaf: three in each lane and ten of the top's own,
``spare_00`` to ``_02`` and ``_11`` to ``_14`` in the south band, where few or no registers stand at the west and
east ends, and ``spare_20``, ``_23`` and ``_29`` in the north band. The clock's skew counts them; none is the clock's earliest or
latest sink. The picture marks the clusters in
red and the revision code in green (``make spares-picture``):

.. image:: channelizer_spares.png
   :alt: routed top with the 30 spare clusters in the bands and the revision code at the west end

.. image:: lane_spares.png
   :alt: routed lane with its 20 spare clusters on a 5 x 4 grid

Revision code
=============

``make revision-check`` on the sign-off run's final netlist::

    pass bit 0 = 0: u_apb_slave.u_revision_code.g_bit[0].u_lo drives u_apb_slave.u_revision_code.code[0], 1 loads, reaching u_apb_slave.apb_prdata[0]$_DFF_PP0_ through 4 cells of logic
    pass bit 1 = 1: u_apb_slave.u_revision_code.g_bit[1].u_hi drives u_apb_slave.u_revision_code.code[1], 1 loads, reaching u_apb_slave.apb_prdata[1]$_DFF_PP0_ through 2 cells of logic
    pass bit 2 = 0: u_apb_slave.u_revision_code.g_bit[2].u_lo drives u_apb_slave.u_revision_code.code[2], 1 loads, reaching u_apb_slave.apb_prdata[2]$_DFF_PP0_ through 2 cells of logic
    pass bit 3 = 0: u_apb_slave.u_revision_code.g_bit[3].u_lo drives u_apb_slave.u_revision_code.code[3], 1 loads, reaching u_apb_slave.apb_prdata[3]$_DFF_PP0_ through 2 cells of logic
    pass bit 4 = 0: u_apb_slave.u_revision_code.g_bit[4].u_lo drives u_apb_slave.u_revision_code.code[4], 1 loads, reaching u_apb_slave.apb_prdata[4]$_DFF_PP0_ through 2 cells of logic
    pass bit 5 = 0: u_apb_slave.u_revision_code.g_bit[5].u_lo drives u_apb_slave.u_revision_code.code[5], 1 loads, reaching u_apb_slave.apb_prdata[5]$_DFF_PP0_ through 2 cells of logic
    pass bit 6 = 0: u_apb_slave.u_revision_code.g_bit[6].u_lo drives u_apb_slave.u_revision_code.code[6], 1 loads, reaching u_apb_slave.apb_prdata[6]$_DFF_PP0_ through 2 cells of logic
    pass bit 7 = 0: u_apb_slave.u_revision_code.g_bit[7].u_lo drives u_apb_slave.u_revision_code.code[7], 1 loads, reaching u_apb_slave.apb_prdata[7]$_DFF_PP0_ through 2 cells of logic
    pass revision code 0x02: eight nets reach the read data register of their bit

The pairs stand in one row from x = 147.84 um at y = 1,043.28 um, 3.8 um at most from the nearest ``apb_prdata``
register (floorplan check ``revision_readers``). The main bench read 0x43484E02 through the cells' models on RTL (CI)
and on the routed netlists of both levels (``make netlist-bench``).

Scan
====

The longest hop of each top chain is its crossing of the lane row (937, 924, 919 and 926 um for chains 0 to 3);
release 1.2's ECO had joined its new flops to chains 1 to 3 with hops of 0.9 to 2.9 mm, and release 1.3's first
stitching had a 1,787 um hop in chain 0 before each chain's rows were stitched from the end with the shorter wire.
The lane's longest hops are 414 and 168 um.

Before this run
===============

Run P5 was ``make -k signoff`` on commit ``8a22ca3`` (top setup +0.459 ns, hold +0.099 ns). Its lane passed every check but ``record`` (setup slack 0.747 ns
against a recorded 0.904 ns), and its fast-corner hold was +0.039 ns on the history SRAMs' data pins despite a
route-stage margin of 0.15 ns. Its top failed ``parasitics``, ``power`` and ``ir`` (split macro ties named with the
pin's bus brackets, whose nets lost their parasitics by name), ``electrical`` (the coefficient macro's
``A_ADDR[4]`` at 0.83 ns against 0.60 ns, with three spare clusters in front of its pin edge), ``clocks`` (a deskew
gate leaf over 870 um, 168 ps against 150 ps at the typical corner) and ``record``; the flat skew checks failed on
spare flops alone on their leaf. Commits ``ca62638`` (a hold ECO on the routed lane), ``2a9419e`` (the coefficient
macro's strip, tie names, 150 um gate leaves, the lone-leaf rule) and ``e9da86b`` (cell classes) fixed them. Runs R1
and R2 then signed off the development build's lane and top with ``--record`` (SIGNOFF PASS, ``runs/signoff.csv``).

Mutant survivors
================

Each survivor was drawn and answered in an earlier release and is answered the same way; the answers are in run P3's
record (lane 15, 21, 94, 103; top 91, 95, 102) and run P4's (top 104):

========  ======  ======================================  ============================================================
Level     Mutant  Change                                  Answer
========  ======  ======================================  ============================================================
lane      15      stage 2 saturation's high limit         unreachable: every value into the FFT's saturation stays
                  inverted                                within 23,175 of zero
lane      21      stage 3 saturation's low limit moved    unreachable, by the same bound
lane      94      ``strobe`` stuck at 1 in ``if           unreachable: ``in_frame`` is high only with ``in_strobe``
                  (frame)`` of the validity verdicts
lane      103     ``strobe`` never reset                  equivalent under legal inputs: through the top
                                                          ``in_strobe`` is held by the same reset
top       91      remap ``frame_agree`` never reset       equivalent: read only at a compare boundary, rewritten every
                                                          frame before that
top       95      APB request synchronizer stage 1        unreachable with the specified clocks
                  never reset
top       102     elastic buffer 1 ``read_i`` loaded in   equivalent: the read pointer moves in a decide cycle only
                  the decide cycle                        by a flush, after which no read follows
top       104     the frame activity flag's restart       no port shows it, a lane's output frame being valid or
                  inverted                                invalid as a whole; ``tb/shadow_tb.sv`` catches it, an own
                                                          bench that the mutant check does not count
========  ======  ======================================  ============================================================

Sign-off excerpts
=================

The sign-off command's figures of run P6 (``build/signoff/LEVEL/report.json``)::

    lane:        synth_cells=19047 cell_area_um2=4.1586e+05 wire_length_um=1.2041e+06 power_mw=45.794
                 setup_slack_ns=0.74728 hold_slack_ns=0.12849 timed_endpoints=14775
    channelizer: synth_cells=11887 cell_area_um2=4.3433e+05 wire_length_um=2.1314e+06 power_mw=226.95
                 setup_slack_ns=0.45295 hold_slack_ns=0.12105 timed_endpoints=21240 die_aspect_ratio=4.0343
    channelizer: PASS  slack 48 of 48, clocks 22 of 22, electrical 19 of 19, drc 3 of 3, lvs 11 of 11,
                 antenna 1 of 1, ir 2 of 2, levels 1 of 1, record 17 of 17

The hand-off check (``make -k handoff-check``) gave every port of both levels the same worst setup and hold slack
under the hand-off constraints as under the committed ones, 0.0000 ns apart, in both modes at the three corners
(118 lane ports, 283 top ports). The lane's and the top's routed DEFs of run P6 are equal by sha256 to those of runs
R1 and R2 (lane ``caae363a``, top ``a211c4e5``), and every figure of the two sign-off reports is the same but the
simulators' run times.

Noticed and left alone
======================

- The top's floorplan check prints its forbidden boxes as "4 lane channels and the coefficient macro's pin strip";
  the four are the three channels and the strip.
- The kit's extra DRC rules at the top and its density rules were not run on release 1.3 (runs D1 and D2 were on
  release 1.1).
- The lane's core skew is 0.193 ns against its 0.2 ns share.
