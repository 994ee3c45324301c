====
Runs
====

Each row is a run that decided something, and its record is named below. Placement figures are at the slow corner in
func with ideal clocks and estimated wires. Hold, DRC and detailed routing are judged only after the clock tree and
routing, which no run has reached yet.

Layout
======

=====  =======  ===========  =============  ========  ===  ==========  ========  ====  =====================================
Run    Commit   Level        Stage reached  WNS (ns)  TNS  Hold        Overflow  DRC   Area
=====  =======  ===========  =============  ========  ===  ==========  ========  ====  =====================================
L1     3aa896d  lane         placement      +0.881    0    not judged  0         none  1,002,790 um2 core, 59.1% placed
T1     75171e3  channelizer  placement      +0.482    0    not judged  0         none  5,144,677 um2 core, 88.6% placed with
                                                                                       the lanes
=====  =======  ===========  =============  ========  ===  ==========  ========  ====  =====================================

Function
========

=====  =======  ===========  ===================  ============================================================
Run    Commit   Level        Check                Result
=====  =======  ===========  ===================  ============================================================
B1     75171e3  both         lock, design, bench  passed; 12 runs, 2.0 cycles per sample
M1     2946ee4  channelizer  mutants              27 of 30 overall, 12 of 20 in control logic: failed (bar 14)
M2     ab53581  channelizer  mutants              28 of 30 overall, 15 of 20 in control logic: passed
=====  =======  ===========  ===================  ============================================================

Records: ``L1_lane_first_placement.rst``, ``T1_top_first_placement.rst`` and ``B1_bench_and_mutants.rst`` (B1, M1
and M2).
