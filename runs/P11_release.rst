===============================
P11: release run of release 1.6
===============================

Run P11 is ``make -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``940dc21`` with ``build/`` empty
(4,522 s on four threads a configuration, exit 0), then ``make handoff`` (150 s) and ``make -k handoff-check`` (157 s,
exit 0). It built both levels against the 150 MHz grade, signed off the
four configurations ``lane``, ``lane_150``, ``channelizer`` and ``channelizer_150`` two at a time, and ran every
project check at both grades. The sign-off runs wrote their figures to ``runs/signoff.csv``.

Run P10 was the first release run, on commit ``c4b3b13`` (5,044 s): SIGNOFF PASS for all four configurations and
every project check at both grades, with the same layouts as run P11 (both routed DEFs and both streams equal by
sha256, and every figure of the four sign-off runs equal). Its
``make -k handoff-check`` failed on the 137.5 MHz functional files: the hand-off constraints had kept the
constraints' grade variables, which the check's session set to 150 MHz, so the lane's ports came out 0.588 ns apart
(``FAIL port timing, lane, func, slow: 118 ports, largest difference setup 0.5878 ns``). Commit ``16ae043`` writes
each grade's periods and uncertainties into its hand-off constraints as numbers. Commit ``5d30a83`` then gave the
top's layout the lane's budget views, copies of this lane's views, and the top built from them is equal to run P10's
by sha256 (trial Y3 below). The figures below are run P11's, and run P10 gave the same wherever both ran.

Run W1 timed release 1.5's routed layout (run P9) under the 150 MHz constraints. Trials W2 to W5 and Y1 to Y3 are the
layout attempts made on the working tree between commits ``8836bcb`` and ``5d30a83``, judged on the flow's own
reports and extraction, and Y3 also by the sign-off command's timing group. Run R6 rebuilt release 1.5 from commit
``53fe066``, and runs D5 to D7 are the kit's density and extra DRC rules on run P10's streams.

Verdicts
========

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS channelizer_150: 30 passed; not applicable: frozen, rebuilt, faults, record

Every project check passed at both grades:

=======================================  =====================================================================
Check                                    Result
=======================================  =====================================================================
scan chains and shift (lane, top)        0 mismatches; top 1,143, 1,143, 1,143, 1,140 and 4 x 3,505, lane
                                         1,753 and 1,752, equal to the scan target
shift hold exception                     PASS
latency, four-state, gate test, shadow,  pass; the broken-gate run fails on the broken gate, as it must
rotation port benches
floorplan checks                         0 failed; 20 and 30 whole clusters, every logic cell within 205.2 um
                                         (lane) and 216.0 um (top) of one; 605 and 636 tie cells of at most 8
                                         pins
revision code                            0x03 in the final netlist
pins and places                          pin order and LEF pins of both levels equal to release 1.2's; macro
                                         and lane places equal to release 1.4's
hold cells by mode                       lane 287, 3 timed in shift alone; top 316, 5 in shift alone
lane insertion against budget views      0.000 ns apart at every corner (at most 0.06)
flat timing, skew, Gray spread,          PASS at both grades, both corners and both modes
boundary hold, power by group
bench on the routed netlists             12 runs passed at 137.5 MHz and 12 at 150 MHz, 0 failed
=======================================  =====================================================================

Release 1.5 at 150 MHz (run W1)
===============================

The sign-off command's timing group (``--only timing``) on release 1.5's layout of run P9, with release 1.6's
constraints and configurations, setup endpoints at the slow corner below +0.05 ns by class
(``flow/lib/path_classes.py`` on each run's ``timing/func/slow_1p08V_125C/sta.tsv``):

===========  =========================  ==================================================================
Level        Class, endpoints, worst    Path
===========  =========================  ==================================================================
lane         multipliers, 4, +0.018 ns  ``u_fft.g_stage[1].u_stage.g_line[7].entry_q[14]`` to
                                        ``g_multiply.product_q[29]``; the filter's ``product_q[2][22]``
                                        at +0.038 ns
top          counters, 1, -0.226 ns     ``u_core_registers.load_address[1]`` to ``load_address[5]``
===========  =========================  ==================================================================

Below +0.30 ns the lane had 38 multiplier endpoints, 2 SRAM reads (+0.244 ns, ``u_history.history[143]``) and 4
others; the top had 3 counter endpoints, 6 SRAM reads (+0.065 ns, ``u_coef_store.word[50]``) and 6 others in the
register file. No boundary or crossing path was below +0.30 ns. The top also failed ``min_period`` by 0.014 ns: the
lane's views of release 1.5 were written at 137.5 MHz, and their ``minimum_period`` of ``core_clk`` is 6.68 ns.

Causes and fixes
================

The flow now builds and repairs against 150 MHz (trial W2, the flow of commit ``8836bcb``). Synthesis at 6.67 ns
and repair with the 0.2 ns margin took the lane to +0.562 ns and the top to +0.179 ns on the flow's extraction, and
left the SRAM reads as the worst paths of both levels.

SRAM reads
----------

The top's worst path was the coefficient read into ``u_coef_store.word[45]``, 5.50 ns of clock-to-output followed by
two inverters. Its capture register stood at x = 1,301 um, 584 um west of the macro's west edge, in another quarter
of the core clock, and the macro's clock pin hung on a leaf of its quarter's tree ten levels deep::

    4.038 ^ u_coef_store.u_sram.u_macro/A_CLK
    9.539 ^ u_coef_store.u_sram.u_macro/A_DOUT[45]
   10.386 ^ u_coef_store.word[45]$_DFF_P_/CLK      (capture edge, 0.318 ns earlier than the macro's)
    0.179   slack (MET)

In the lane the history's captures stood at their pins, but the macros' clock pins were 0.153 ns later than them.
The captures of the coefficient store are now placed at their pins after global placement, and every macro's clock
pin moves one tree level up to lead its captures (specification, SRAM read paths). Trial W3 gave the top +0.418
ns and its coefficient read +0.589 ns, and the lane +0.752 ns. Placing the lane's captures by the same rule raised
the lane's balanced skew to 0.216 ns (0.224 ns with the macros left off the tree while it was built), so the lane
keeps global placement's places, where the captures already stand at the pins (trial W4).

======================  ===========================  ===========================  =========================
Macro                   Lead over its captures, P11  Offset from the balanced     Read slack at 150 MHz,
                                                     mean, flat slow              slow, P11
======================  ===========================  ===========================  =========================
coefficient store       0.146 ns (55 captures)       -0.168 ns                    top core paths +0.210 ns
                                                                                  or more
history 0, 1, 2         0.151, 0.163, 0.193 ns       -0.123 to -0.192 ns          lane core paths +0.675 ns
                        (64 captures each)           over the four lanes          or more
======================  ===========================  ===========================  =========================

Coefficient address counter
---------------------------

``u_core_registers.load_address`` stands in the register file at x = 430 um. Its increment logic shares gates with
the coefficient store's address logic at x = 840 to 1,270 um, so global placement spreads the carry gates between
the two: the nets of ``load_address[1]`` and the first carry gates carry 80 to 177 fF, behind ``sg13g2_buf_1`` and
``nand2_1`` cells with 0.5 to 0.7 ns edges. Built against 150 MHz, the repair sized and buffered those nets, and the
path has +1.180 ns on the flow's extraction (trial W3). The spread of the carry logic itself is not changed.

Lane multipliers
----------------

The FFT twiddle multipliers and the filter's coefficient multiply were the lane's worst paths at +0.018 to +0.038
ns. Synthesis and repair against 150 MHz closed them with margin (lane core paths +0.675 ns at sign-off), so no
register moved and no clock offset is scheduled in the lane apart from the macros' leads.

Lane clock tree
---------------

The gated subtrees (2,503 of the 3,528 registers) all took ``buf_8`` drivers and ``buf_4`` leaves, so their delays
ran from 0.50 to 0.65 ns with the driver's span, and the tree builder offset them only by whole levels. Its own
clusters held 3.6 registers at 60 um. Leaves of 100 um for the builder and gate leaves of at most 150 um took the
lane's balanced skew on the flow's extraction from 0.206 to 0.189 ns, and the gate drivers and leaves sized behind
the built tree, each to the size that brings its registers nearest the registers' mean (``trim_gate_trees``), to
0.173 ns (trial W5). On sign-off's extraction the lane has 0.196 ns, against 0.197 ns in release 1.5 and the target
of 0.18 ns, which stays open. The early end is a gate leaf of one register that the 150 um bound splits off.
A skew bound of 0.12 ns for the builder, copies of the wide gates, ``buf_16`` gate drivers and gate leaves of 100 um
each gave more skew or more buffers.

================  ==========================================  ==========================================
Clock buffers     Release 1.5 (P9)                            Release 1.6 (P11)
================  ==========================================  ==========================================
lane, builder     354: buf_4 276, buf_8 62, buf_16 16         247: buf_4 148, buf_8 72, buf_16 27
lane, gate trees  418: buf_4 342, buf_8 76                    466: buf_1 35, buf_2 90, buf_4 241, buf_8
                                                              89, buf_16 11
top, builder      578: buf_4 426, buf_8 117, buf_16 35        570: buf_4 367, buf_8 161, buf_16 42
top, gate trees   448: buf_4 378, buf_8 70                    443: buf_4 373, buf_8 70
top, trunk, taps  76 buf_16                                   61 buf_16
and matching
================  ==========================================  ==========================================

The lane's clock tree and gates group is 6.085 mW at 137.5 MHz, against 6.407 mW in release 1.5.

Core skew
---------

Flat at the slow corner the balanced tree has 0.449 ns of skew (0.514 ns in release 1.5), from
``u_output_switch.relay_q[23]`` (late) to ``spare_01_flop`` (early), and 0.494 ns with the 13 macros' scheduled
offsets, of -0.123 to -0.192 ns each. The top matches its groups to the lane's insertion budget of 1.02 ns, against
0.995 ns in the lane's slow view.

Boundary hold (trials Y1 to Y3)
-------------------------------

Of release 1.6's 316 hold cells at the top, none drives a lane's input, 74 lie on paths from the lanes' outputs to
the output switch, 75 inside the top, 165 on paths from and to ports and 2 that ``func`` does not time (fast corner). The lanes'
inputs take a budget of 0.05 ns, half of the top's earliest arrival of +0.100 ns; flat on sign-off's extraction the
top delivers +0.090 ns (``make boundary-hold``). A lane placed at a density of 0.62 against 0.60, a change within the
budgets, tested what the top follows:

=====  ================================================  ===========  ===================  =====================
Trial  Top built over                                    Lane view's  Top hold cells       Top
                                                         insertion    (from the lanes,
                                                                      inside the top)
=====  ================================================  ===========  ===================  =====================
Y1     each lane's own views, matching to the view       0.999 ns,    303 and 383 (60 and  matching 18 and 12
                                                         1.059 ns     78, 93 and 148)      buffers
Y2     each lane's own views, matching to the budget     0.995 ns,    316 and 642 (74 and  placement and trees
       of 1.02 ns                                        1.051 ns     123, 75 and 313)     follow the views
Y3     the budget views                                  0.995 ns     316 and 316          DEF equal by sha256
=====  ================================================  ===========  ===================  =====================

Timing-driven placement and repair at the top read the lanes' views, so a lane change moved the top's whole layout
in trial Y2 even with the matching held to a budget. The top's layout therefore reads the budget views (commit
``5d30a83``), and a lane change within the budgets leaves it as it is. In trial Y3 the unchanged top with the changed
lane passed the sign-off command's timing group at both grades with the changed lane's own views (setup +0.210 and
+0.435 ns, hold +0.101 ns) and flat timing with its netlist (hold +0.087 ns, boundary +0.072 ns). ``make
lane-budget-check`` holds the lane's insertion to the budget views within 0.06 ns.

Timing at both grades
=====================

No setup endpoint of either level lies below +0.05 ns at 150 MHz, nor below +0.30 ns at 137.5 MHz. Worst setup
slack by path group at the slow corner, sign-off:

=========================  ====================  ====================  ==========================================
Path group                 150 MHz               137.5 MHz             Worst path
=========================  ====================  ====================  ==========================================
lane ``core_clk``          +0.675 ns             +1.262 ns             ``g_multiply.factor_i[1]`` to
                                                                       ``product_i[31]``, FFT stage 1
lane reset bounds          +2.942 ns             +3.245 ns             ``rst_n`` to the reset synchronizer
top ``core_clk``           +0.210 ns             +0.798 ns             ``u_deskew.branch[1]`` to
                                                                       ``u_deskew.sample_i[33]``
top reset recovery         +0.830 ns             +1.418 ns             ``u_core_reset.stage2`` to
                                                                       ``shadow_frames[26]``
top Gray pointer bound     +0.446 ns             +0.446 ns             ``g_port[0]`` write pointer bit 1 to its
                                                                       first stage
top rx clocks              +5.498 ns             +6.387 ns             beam inputs at 150 MHz, elastic buffer
                                                                       words into lockups at 137.5 MHz
top APB                    +14.593 ns            +14.593 ns            ``apb_penable`` to ``apb_prdata[3]``
shift, both levels         +11.254 ns            +11.254 ns            ``rst_n`` to the APB request synchronizer
=========================  ====================  ====================  ==========================================

=============================================  ====================  ====================
Figure                                         150 MHz               137.5 MHz
=============================================  ====================  ====================
lane setup, hold at sign-off                   +0.675, +0.119 ns     +1.262, +0.119 ns
top setup, hold at sign-off                    +0.210, +0.101 ns     +0.435, +0.101 ns
flat setup func slow, hold func fast           +0.210, +0.101 ns     +0.436, +0.101 ns
flat shift setup slow, hold fast               +10.369, +0.101 ns    +10.369, +0.101 ns
clock gating checks, flat                      +0.935, +0.470 ns     +1.523, +0.470 ns
=============================================  ====================  ====================

Skew and insertion, flat, do not depend on the grade: core clock 0.449 ns balanced and 0.494 ns with the scheduled
macros at the slow corner (latest 3.539 ns), 0.192 and 0.221 ns at the fast corner; lane alone 0.196 and 0.088 ns
balanced, 0.319 and 0.142 ns with its macros; rx and APB 0.153 ns and 1.355 ns at most. The Gray pointer spread
passed at both corners.

Power by group
==============

Workload run, typical corner, from the sign-off runs' power (``make power-groups``):

============================  =========  =========  =========  =========
Lane group (mW)               1.5 (P9)   1.6 137.5  1.6 150
============================  =========  =========  =========  =========
FFT                           9.009      8.986      9.707
reorder buffer                1.086      1.086      1.152
filter                        2.595      2.573      2.779
history                       2.493      2.496      2.697
clock tree and gates          6.407      6.085      6.638
SRAMs                         16.060     16.056     17.490
spare cells                   0.148      0.148      0.161
other                         8.640      8.831      9.474
total                         46.438     46.261     50.098
============================  =========  =========  =========  =========

============================  =========  =========  =========
Top group (mW)                1.5 (P9)   1.6 137.5  1.6 150
============================  =========  =========  =========
elastic buffers               3.559      3.573      3.898
deskew                        6.985      6.989      7.624
coefficient store             1.682      1.654      1.789
switches                      5.864      5.815      6.290
register file                 1.631      1.637      1.775
lanes                         185.752    185.045    200.393
SRAM                          2.573      2.568      2.657
clock tree and gates          10.483     10.510     11.461
spare cells                   0.222      0.222      0.242
other                         8.799      8.886      9.570
total                         227.551    226.899    245.700
============================  =========  =========  =========

Static IR drop: top 0.176% at 137.5 MHz and 0.191% at 150 MHz, lane 0.027% and 0.029%.

Cells by class
==============

Function cells, release 1.5 (run P9) against release 1.6 (``make layout-report``):

=============================================  =========  =========  =========  =========
Class (function cells)                          Lane 1.5   Lane 1.6    Top 1.5    Top 1.6
=============================================  =========  =========  =========  =========
synthesized                                       19,047     19,207     11,881     11,841
clock gate drivers, branch and leaf buffers         +418       +466       +454       +447
clock tree buffers                                  +354       +247       +578       +570
rebuffering buffers and inverters                      0          0       +864     +1,109
slew, load, fanout and length repair buffers      +1,289     +1,248     +2,363     +2,326
hold buffers and delay cells                        +185       +287       +325       +316
port buffers                                        +111       +111       +262       +262
scan hop and scan port buffers                      +128       +149        +84        +74
tie cells                                           +526       +525       +501       +499
antenna diodes                                        +1          0          0          0
scan enable tree buffers                            +590       +586       +460       +454
synthesized buffers and inverters removed           -548       -370       -759       -733
other classes                                        -10         -2       +126       +113
placed                                            22,091     22,454     17,139     17,278
=============================================  =========  =========  =========  =========

The other classes are the rebuilt cones of release 1.5's lane (+77 and -85), merged ties, and at the top the gate
copies, latency matching, trunk, lane repeaters and lockups. The top's rebuffering rose from 864 to 1,109 cells, the
setup repair at 150 MHz. The block places 107,094 cells of the function (4 x
22,454 + 17,278). Cell area: lane 412,448 um2 and top 426,297 um2, against 410,107 and 425,001 um2.

Targets
=======

==============================  ==========================  ===============================  ==========================  ====
Figure                          Release 1.5 (P9)            Target                           Release 1.6 (P11)           Met
==============================  ==========================  ===============================  ==========================  ====
sign-off                        PASS ``lane``,              SIGNOFF PASS for the four        PASS for all four; every    yes
                                ``channelizer``             configurations on one layout     project check at both
                                                                                             grades
setup at 150 MHz, core and rx   +0.018 / -0.226 ns (W1,     +0.05 ns or more                 lane +0.675, top +0.210,    yes
bound, lane / top / flat        lane and top)                                                flat +0.210 ns
setup at 150 MHz, absolute      Gray +0.485 ns (W1)         +0.30 ns or more                 Gray +0.446, APB +14.593,   yes
bounds and shift                                                                             shift +10.369 ns
setup at 137.5 MHz              +0.606 / +0.361 / +0.361    +0.30 ns or more everywhere      +1.262 / +0.435 / +0.436    yes
                                ns                                                           ns
hold, both modes, both levels   +0.075 / +0.120 / +0.120    +0.05 ns or more                 +0.119 / +0.101 / +0.101    yes
and flat                        ns                                                           ns
core skew, flat, slow           0.514 ns                    0.50 ns balanced; 0.7 ns with    0.449 ns balanced, 0.494    yes
                                                            offsets                          ns with 13 macro offsets
lane skew, slow                 0.197 ns                    0.18 ns or less, balanced        0.196 ns                    no
Gray pointer spread             0.016 / 0.009 ns            1.0 ns or less at 150 MHz        passed, both corners        yes
power at 150 MHz, lane / block  --                          52.7 / 267 mW or less            50.10 / 245.70 mW           yes
power at 137.5 MHz              46.4 / 227.6 mW             46.4 / 227.6 mW or less          46.26 / 226.90 mW           yes
placed cells of the function,   22,091 / 17,139 / 105,503   22,750 / 17,650 / 108,650 or     22,454 / 17,278 / 107,094   yes
lane / top / block                                          fewer
standard-cell area, lane / top  410,107 / 425,001 um2       422,400 / 437,750 um2 or less    412,448 / 426,297 um2       yes
==============================  ==========================  ===============================  ==========================  ====

Every other target that release 1.5 met stands: clock gating checks at both grades, spares (30 and 20 clusters,
all whole, 216.0 and 205.2 um reach, ties of at most 8 pins), revision code 0x03, scan with 0 mismatches, hold cells
(287 and 316 against 350 and 500), outlines, LEF pins, pin order and macro places, DRC, LVS, antennas and IR drop
at both grades.

Release 1.5 rebuilt (run R6)
============================

``make -k signoff`` on a clean clone of commit ``53fe066`` (5,353 s) rebuilt release 1.5 with the figures of run P9
(lane power 46.438 mW, setup +0.606 ns, cell area 410,107 um2)::

    SIGNOFF FAIL lane (not signed off): 29 passed; failed: lock
    SIGNOFF FAIL channelizer (not signed off): 28 passed; failed: lock, levels, record

Lock fails at both levels because that commit has neither ``signoff/lane_150.limits.toml`` nor
``signoff/channelizer_150.limits.toml``. The top's levels check fails on the lane's run, whose verdict is FAIL for
the lock alone. Record failed in that run because ``runs/signoff.csv`` at ``53fe066`` still holds release 1.4's
figures, since run P9's were committed after it. Signed off again with ``--record`` in the same clone, the top gave
``SIGNOFF FAIL channelizer: 28 passed; failed: lock, levels``. Every project check of the run passed.

DRC extra and density rules (runs D5 to D7)
===========================================

Runs D5 and D6 are ``make drc-density`` on the lane (574 s) and the top (1,934 s), and run D7 is ``make drc-extra``
on the top, each on run P10's streams. Every rule of the main deck passes, and the 12 density rules fail for want of
fill at both levels, as in run D4: the block carries no fill, which chip integration adds. Run D7 ran all 862 rules,
the kit's extra ones included, on the top in 4,045 s, and none gave a marker (``PASS  drc  3 of 3 items passed``);
the lanes were read as black boxes, as in every top run, and the lane's own sign-off runs the extra rules on the
lane.

=============  ==================================================  =========  =========
Rule           What                                                Lane (D5)  Top (D6)
=============  ==================================================  =========  =========
AFil.g         global Activ density at least 35%                   34.05%     33.42%
M1.j           global Metal1 density at least 35%                  27.25%     26.54%
M2.j to M5.j   global Metal2 to Metal5 density at least 35%        11.41% to  10.39% to
                                                                   18.43%     18.05%
TM1.c, TM2.c   global TopMetal1 and TopMetal2 density at least     20.15%,    17.50%,
               25%                                                 0.00%      21.13%
M2Fil.h to     Metal2 to Metal5 with filler at least 25% in each   3 windows  22 windows
M5Fil.h        800 x 800 um window                                 each       each
=============  ==================================================  =========  =========

What failed on the way
======================

- Run P10's hand-off check, described above.
- The first lane view written at 137.5 MHz for the top at 150 MHz failed ``min_period`` (run W1); every layout
  session now gets the 150 MHz values.
- Placing the lane's SRAM captures by rule (trial W4) and leaving the macros off the lane's tree while it is built
  each raised the lane's balanced skew over its 0.2 ns limit on the flow's extraction, and neither is kept.
- The lane's balanced skew misses its 0.18 ns target at sign-off.

Hand-off
========

``make handoff`` gathered 46 files: the 34 of release 1.5 and, for each level, the 150 MHz functional constraints
at three corners and the 150 MHz timing views at three corners. ``make -k handoff-check`` passed: flat on the
delivered netlists and sign-off extractions the hand-off constraints give every port the same worst setup and hold
slack as the committed constraints, 0.0000 ns apart on all 118 ports of the lane and 283 of the top, in ``func`` at
both grades and in ``shift``, at three corners, and the read-back of the views wrote its table. The pictures
``runs/channelizer_routed.png``, ``runs/lane_routed.png``, ``runs/channelizer_spares.png`` and
``runs/lane_spares.png`` were made from the working build, whose routed DEFs equal run P10's by sha256.
