====
Runs
====

Each row is a run that decided something, and its record is named below. Placement figures are at the slow corner in
func with ideal clocks and estimated wires. Routed figures are the sign-off run's (lane) or the flat checks' (top),
func, worst of both corners.

Layout
======

=====  =======  ===========  =============  ========  ===  ==========  ========  ====  =====================================
Run    Commit   Level        Stage reached  WNS (ns)  TNS  Hold        Overflow  DRC   Area
=====  =======  ===========  =============  ========  ===  ==========  ========  ====  =====================================
L1     3aa896d  lane         placement      +0.881    0    not judged  0         none  1,002,790 um2 core, 59.1% placed
T1     75171e3  channelizer  placement      +0.482    0    not judged  0         none  5,144,677 um2 core, 88.6% placed with
                                                                                       the lanes
L2     b770d44  lane         GDS, sign-off  +0.842    0    +0.069      0         0     1,002,790 um2 core, 60.2% placed
T2     d1ee1cc  channelizer  GDS            +0.437    0    +0.091      0         none  5,144,677 um2 core
S1     10c7a21  channelizer  sign-off       +0.021    0    -0.0005     0         not   stopped in DRC's extra rules; flat
                                                                                 run   shift hold missed by 0.5 ps
S2     d1ee1cc  channelizer  sign-off       +0.433    0    +0.069      0         0     5,144,677 um2 core, 89.3% with the
                                                                                       lanes; SIGNOFF OPEN (levels)
C2     d1ee1cc  channelizer  routed match   +0.433    0    +0.069      0         none  arrivals by clock group; flat skew
                                                                                       0.697 ns before, 0.490 ns after
P1     2f12438  both         sign-off       +0.433    0    +0.069      0         0     lane SIGNOFF PASS; top FAIL on record
                                                                                       alone (aspect-ratio figure unrecorded)
P2     7a1e8fb  both         sign-off,      +0.433    0    +0.069      0         0     SIGNOFF PASS at both levels; every
                             hand-off                                                  project check passes; release 1.0
D1     2f12438  channelizer  extra DRC      --        --   --          --        0     862 rules with the kit's extra ones,
                                                                                       80 minutes
Q1     7a64ae7  both         sign-off with  +0.412    0    +0.039      0         0     release 1.1 figures recorded; lane
                             --record                                                  FAIL in gatesim (gate check at time
                                                                                       0, fixed in 7a64ae7), top FAIL in
                                                                                       electrical (scan inputs into lanes
                                                                                       unbuffered, fixed in 0cb2f2a)
P3     3e4269e  both         sign-off,      +0.350    0    +0.039      0         0     SIGNOFF PASS at both levels; every
                             hand-off                                                  project check passes; release 1.1
D2     3e4269e  both         density DRC    --        --   --          --        12    density rules fail at both levels
                                                                                       (no fill); main deck clean
V1     7fceddc  ECO top      sign-off       -0.001    <0   +0.137      0         0     release 1.2's ECO: 426 cells added,
                                                                                       0 moved; FAIL in slack (counter carry
                                                                                       chain) and electrical (apb_paddr[3])
V2     19da71a  ECO top      slack only     +0.197    0    +0.138      0         none  twice the setup margin on new paths;
                                                                                       every port buffered
V3     b2c8dcf  ECO top      sign-off with  +0.197    0    +0.138      0         0     SIGNOFF PASS; release 1.2's figures
                             --record                                                  recorded; 753 nets rerouted
P4     3a3c52a  lane, ECO    sign-off,      +0.197    0    +0.039      0         0     SIGNOFF PASS for the lane and the
                top          hand-off                                                  ECO's top; every project check but
                                                                                       the equivalence checker passes; release 1.2
P5     8a22ca3  lane, top    sign-off       +0.459    0    +0.039      0         0     release 1.3's first release run:
                                                                                       lane FAIL in record; top FAIL in
                                                                                       parasitics, power, ir, electrical,
                                                                                       clocks, record (runs/P6_release.rst)
R1     ca62638  lane         sign-off with  +0.747    0    +0.128      0         0     SIGNOFF PASS with the routed hold
                             --record                                                  ECO; figures recorded
R2     2a9419e  top          sign-off with  +0.453    0    +0.121      0         0     SIGNOFF PASS after P5's fixes;
                             --record                                                  figures recorded
P6     9d4e8a3  lane, top    sign-off,      +0.442    0    +0.127      0         0     SIGNOFF PASS for the lane and the
                             hand-off                                                  top; every project check passes;
                                                                                       release 1.3
P7     8391fe4  lane, ECO    sign-off,      +0.442    0    +0.127      0         0     SIGNOFF PASS for the lane and the
                top          hand-off                                                  ECO's top; every project check
                                                                                       passes; 0 cells added, removed, moved
                                                                                       or resized, 17 nets rerouted; release
                                                                                       1.4
D3     8391fe4  ECO top      extra DRC      --        --   --          --        0     862 rules with the kit's extra ones,
                                                                                       3,415 s
D4     8391fe4  ECO top      density DRC    --        --   --          --        12    density rules fail (no fill); main
                                                                                       deck clean
R3     9d4e8a3  lane, top    sign-off,      +0.442    0    +0.127      0         0     release 1.3 rebuilt from its commit:
                             hand-off                                                  SIGNOFF PASS at both levels; lane
                                                                                       hand-off equal to run P7's
R4     8391fe4  top          sign-off       +0.442    0    +0.127      0         0     release 1.3's top signed off from
                                                                                       main with run P7's lane: SIGNOFF
                                                                                       PASS, every own check passes
R5     8391fe4  lane, ECO    sign-off       +0.442    0    +0.127      0         0     release 1.4 rebuilt from its commit:
                top                                                                    every check passes but lock (the
                                                                                       locked bench is release 1.4's),
                                                                                       and levels and record after it
P8     e9f8f59  lane, top    sign-off,      +0.361    0    +0.120      0         0     SIGNOFF PASS for the lane and the
                             hand-off                                                  top; flat shift hold -0.001 ns at
                                                                                       ``apb_prdata[4]``, the one project
                                                                                       check to fail
P9     53fe066  lane, top    sign-off,      +0.361    0    +0.120      0         0     SIGNOFF PASS for the lane and the
                             hand-off                                                  top; every project check passes;
                                                                                       105,503 placed cells of the
                                                                                       function; release 1.5
W1     53fe066  lane, top    timing at 150  +0.018,   <0   +0.075,     --        --    release 1.5's layout of run P9 at
                             MHz            -0.226         +0.120                      150 MHz: lane multipliers, the
                                                                                       top's address counter fails
R6     53fe066  lane, top    sign-off       +0.606    0    +0.075      0         0     release 1.5 rebuilt from its commit:
                                                                                       every check passes but lock, and
                                                                                       levels and record after it
Y3     5d30a83  top          timing at      +0.210    0    +0.101      0         --    the top unchanged over the budget
                             both grades                                               views with a changed lane: passes
P10    c4b3b13  lane, top    sign-off,      +0.210    0    +0.101      0         0     SIGNOFF PASS for the four
                             hand-off                                                  configurations, every project check
                                                                                       at both grades; hand-off check
                                                                                       fails at 137.5 MHz (grade variables)
P11    940dc21  lane, top    sign-off,      +0.210    0    +0.101      0         0     SIGNOFF PASS for the four
                             hand-off                                                  configurations, every project check
                                                                                       at both grades, hand-off and check;
                                                                                       release 1.6
Z1     da5adc3  top          sign-off       --        --   --          0         0     FAIL on slew at the lanes' test_mode
                                                                                       pins (test mode net not repaired)
Z2     3a4e72c  top          sign-off, own  --        --   --          0         0     flat timing -0.811 ns from rst_n to
                             checks                                                    a lane's reset synchronizer
Z3     7eb7f7c  top          sign-off, own  --        --   --          0         0     flat -0.064 ns from the core soft
                             checks                                                    reset bit at 150 MHz
Z4     acd4e73  top          sign-off, own  +0.343    0    --          0         0     FAIL on a scan input's load in shift;
                             checks                                                    flat skew 0.731 ns with offsets
Z5     f17c89d  top          sign-off       --        --   --          0         0     FAIL on slew at the scan enable
                                                                                       tree's roots
P12    ae7f1d8  lane, top    sign-off,      +0.480    0    +0.119      0         0     the top's three RTL mends laid out:
                             own checks                                                PASS lane, lane_150, channelizer;
                                                                                       OPEN channelizer_150 (one bench run)
P13    f921b82  lane, top    sign-off, own  +0.480    0    +0.119      0         0     the mended top with the corrected
                             checks,                                                   locked bench: SIGNOFF PASS for the
                             hand-off                                                  four configurations, every project
                                                                                       check at both grades, hand-off and
                                                                                       its check
D5     c4b3b13  lane         density DRC    --        --   --          --        12    density rules fail (no fill); main
                                                                                       deck clean
D6     c4b3b13  top          density DRC    --        --   --          --        12    density rules fail (no fill); main
                                                                                       deck clean
D7     c4b3b13  top          extra DRC      --        --   --          --        0     862 rules with the kit's extra ones,
                                                                                       4,045 s
D8     f921b82  lane         density DRC    --        --   --          --        12    density rules fail (no fill); main
                                                                                       deck clean
D9     f921b82  top          density DRC    --        --   --          --        12    density rules fail (no fill); main
                                                                                       deck clean
D10    f921b82  top          extra DRC      --        --   --          --        0     862 rules with the kit's extra ones,
                                                                                       4,003 s
=====  =======  ===========  =============  ========  ===  ==========  ========  ====  =====================================

Function
========

=====  =======  ===========  ===================  ============================================================
Run    Commit   Level        Check                Result
=====  =======  ===========  ===================  ============================================================
B1     75171e3  both         lock, design, bench  passed; 12 runs, 2.0 cycles per sample
M1     2946ee4  channelizer  mutants              27 of 30 overall, 12 of 20 in control logic: failed (bar 14)
M2     ab53581  channelizer  mutants              28 of 30 overall, 15 of 20 in control logic: passed
M3     4355e3f  both         mutants              lane 26 of 30 and 14 of 20 with the lane output assertion:
                                                  passed; top 29 of 30 and 15 of 20
X1     1776dec  channelizer  shift exception      42 excepted pins, each a scan flop enabled by ``scan_en``:
                                                  passed; ten broken copies fail
G4     7a64ae7  channelizer  gate test enable     356 gates pass every edge with ``scan_en`` high; one gate
                                                  held shut fails, as it must
M4     7a64ae7  both         mutants              release 1.1's draws: lane 28 of 30 and 15 of 20, top 28 of
                                                  30 and 15 of 20; with three extra benches lane 28 and 18,
                                                  top 30 and 16: passed
M5     b2c8dcf  ECO top      mutants, coverage    release 1.2's patched RTL: 30 of 30 and 15 of 20 by the main
                                                  bench, 16 with the extra bench: passed; lines 100%, branches
                                                  99.4%
M6     9d4e8a3  both         mutants, coverage    release 1.3 in run P6: lane 28 of 30 and 18 of 20, top 30 of
                                                  30 and 16 of 20: passed; lines 100%, branches 98.75% lane,
                                                  99.4% top
H1     33f315b  lane         hold buffers by      release 1.3's 257 routed hold buffers: 132 on paths that
                             mode                 functional mode times, 125 on shift paths only (907.2 um2,
                                                  13.9 nW)
M7     8391fe4  both         mutants, coverage    release 1.4 in run P7: patched top 30 of 30 and 16 of 20,
                                                  lines 100%, branches 99.39%; lane 28 of 30 and 18 of 20:
                                                  passed
F1     8391fe4  ECO top      bench probe          STATUS bits 14:13 one cycle late: the bench group passes
                                                  (19 of 19), ``make eco-rotation-check`` fails it
A1     53fe066  top          equiv against 1.4    sign-off's equiv of run P9's final top against release
                                                  1.4's patched synthesis (run R5): passed, 6 of 6
K1     53fe066  top          equivalence tool     the final top against the RTL, scan constants and resets
                                                  held: INCONCLUSIVE after 715 s, no relation found
M8     53fe066  both         mutants, coverage    release 1.5 in run P9: lane 28 of 30 and 18 of 20, top 30
                                                  of 30 and 16 of 20: passed; lines 100%, branches 98.75%
                                                  lane, 99.39% top
M9     940dc21  both         mutants, coverage    release 1.6 in run P11: lane 28 of 30 and 18 of 20, top 30
                                                  of 30 and 16 of 20: passed; lines 100%, branches 98.8% lane,
                                                  99.4% top
M10    ae7f1d8  both         mutants, coverage    the mended top in run P12: top 30 of 30 and 17 of 20, lines
                                                  99.8%, branches 98.5%; lane as in run P11: passed
E1     a2c8071  top          reset domains        the synthesized top of commit 344cf28: 602 violations of
                                                  rule 1, 136 of rule 2; the mended top: none
E2     7cf17f7  top          phase excursion      commit 344cf28: N = 8, 9, 10 never readmitted; the mended
                                                  RTL: all five pass
M11    f921b82  both         mutants, coverage    the corrected locked bench in run P13: top 30 of 30 and 17
                                                  of 20 at both grades, lines 99.8%, branches 98.5%; lane 28
                                                  of 30 and 18 of 20 (17 of 20 at 150 MHz): passed
=====  =======  ===========  ===================  ============================================================

Records: ``L1_lane_first_placement.rst``, ``T1_top_first_placement.rst``, ``B1_bench_and_mutants.rst`` (B1, M1 and
M2), ``L2_lane_routed_signoff.rst``, ``T2_top_routed.rst``, ``S1_top_signoff.rst``, ``S2_top_signoff.rst``,
``M3_lane_mutants.rst``, ``X1_shift_exception_proof.rst``, ``C2_clock_groups.rst``, ``P1_first_full_signoff.rst``,
``P2_release.rst``, ``D1_top_drc_extra_rules.rst``, ``P3_release.rst`` (P3, Q1, G4, M4 and D2),
``V1_shadow_eco.rst`` (V1 to V3 and M5), ``P4_release.rst``, ``P6_release.rst`` (P5, R1, R2, P6 and M6),
``H1_lane_hold_buffers.rst``, ``P7_release.rst`` (P7, D3, D4, R3, R4, M7 and F1) and ``P9_release.rst`` (P9, P8,
R5, A1, K1, M8 and the layout trials L3 to L8 and T3 to T11) and ``P11_release.rst`` (P11, P10, W1, R6, D5 to D7, M9
and the layout trials W2 to W5 and Y1 to Y3) and ``P12_top_mends.rst`` (P12, Z1 to Z5, M10, E1 and E2) and
``P13_top_signoff_handoff.rst`` (P13, D8 to D10 and M11). ``signoff.csv`` holds the main figures that the sign-off
command writes with ``--record``.
