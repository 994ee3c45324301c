=========================
P3: release 1.1 run
=========================

``make -k signoff`` on a clean clone of commit ``3e4269e``, with ``build/`` empty, on four threads, then ``make
handoff`` and ``make -k handoff-check`` on its results. Both levels were built from RTL to GDS, the sign-off command
ran at each level, and every project check ran on the result. ``make -k signoff`` took 72 minutes (4,323 s), ``make
handoff`` 114 s and ``make -k handoff-check`` 122 s.

Release 1.1 adds clock gates to release 1.0 as a drop-in replacement. The RTL gates every register group of the
plan's table behind the ``clock_gate`` wrapper on ``sg13g2_slgcp_1`` (specification, section Clock gating): 76
gates over 2,503 of a lane's 3,505 flip-flops and 52 gates over 2,503 of the top's own, each taking the select of
the feedback multiplexer that it replaces. The layout builds each gate's subtree by script, and copies a top gate
whose registers number more than 64 or spread over more than 500 um (18 copies, on the deskew lines). Function,
ports, outlines, pin order and macro placement are those of release 1.0.

Verdicts
========

::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS channelizer: 31 passed; not applicable: frozen, rebuilt, faults

=====================================================  ==========================================================
Project check                                          Result
=====================================================  ==========================================================
scan shift, ``lane-scan-check``                        2 chains of 1,753 and 1,752 flops, 0 mismatches
scan shift, ``channelizer-scan-check``                 8 chains, 4 lockup latches, 0 mismatches, gates in
shift exception proof, ``sync-exception-check``        42 excepted pins, 0 failed
fixed latencies, ``latency-check``                     4 cycles on every path, lane and assignment
four-state run, ``xcheck``                             pass
clock gate test enable, ``gate-test-check``            356 gates pass every edge with ``scan_en`` high; one gate
                                                       held shut fails the run, as it must
floorplan check, ``channelizer-check-place``           0 failed, outline that of release 1.0
flat timing, func and shift, both corners              pass, TNS 0
clock skew and insertion, both levels, both corners    pass
Gray pointer spread, both corners                      pass, 6 buses
power by group, ``power-groups``                       sums equal the reports (45.600 and 224.867 mW)
hand-off constraints against the committed ones        0.0 ps apart on every port, 12 runs
hand-off read-back                                     pass (differences in ``doc/integration.rst``)
=====================================================  ==========================================================

Release 1.0 against release 1.1
===============================

Release 1.0's figures are run P2's. Timing is the sign-off command's (TNS 0 in every mode and corner at both
releases) or flat (the top with the four lanes' netlists and each level's sign-off extraction).

=========================================  ==========================  ==========================
Figure                                     Release 1.0, run P2         Release 1.1, run P3
=========================================  ==========================  ==========================
lane power, workload, typical              56.8 mW                     45.6 mW
block power, workload, typical             279.0 mW                    224.9 mW
lane cells at synthesis / placed           24,860 / 28,752             19,047 / 23,114
top cells of its own, synthesis / placed   17,604 / 24,637             11,668 / 18,373
lane clock gates / top clock gates         0 / 0                       76 / 52 (70 after copying)
lane setup / hold, func, slow              +0.842 / +0.290 ns          +0.904 / +0.232 ns
lane setup / hold, func, fast              +3.020 / +0.069 ns          +2.901 / +0.039 ns
lane setup / hold, shift, slow and fast    +16.69 / +0.075 ns or more  +17.30 / +0.110 ns or more
top setup / hold, func, slow               +0.433 / +0.405 ns          +0.363 / +0.427 ns
top setup / hold, func, fast               +0.899 / +0.129 ns          +0.907 / +0.142 ns
top setup / hold, shift, slow and fast     +12.36 / +0.129 ns or more  +11.85 / +0.138 ns or more
flat setup / hold, func, slow              +0.433 / +0.291 ns          +0.350 / +0.233 ns
flat setup / hold, func, fast              +0.899 / +0.069 ns          +0.907 / +0.039 ns
flat setup / hold, shift, slow             +12.44 / +0.406 ns          +9.712 / +0.245 ns
flat setup / hold, shift, fast             +16.18 / +0.129 ns          +15.23 / +0.097 ns
clock gating checks, flat, slow / fast     none                        +1.156 / +1.269, +4.781 /
                                                                       +0.464 ns (setup / hold)
core skew / insertion, slow                0.490 / 3.833 ns            0.487 / 4.038 ns
core skew / insertion, fast                0.250 / 1.759 ns            0.236 / 1.813 ns
lane alone skew / insertion, slow          0.187 / 1.197 ns            0.189 / 1.261 ns
lane alone skew / insertion, fast          0.084 / 0.513 ns            0.091 / 0.548 ns
rx0, rx1, rx2 skew, slow                   0.084, 0.089, 0.082 ns      0.142, 0.110, 0.121 ns
rx0, rx1, rx2 insertion, slow              1.191, 1.211, 1.226 ns      1.337, 1.365, 1.371 ns
rx skew / insertion, fast, at most         0.038 / 0.509 ns            0.057 / 0.568 ns
APB skew / insertion, slow / fast          0.038 / 1.117, 0.016 /      0.039 / 1.065, 0.017 /
                                           0.465 ns                    0.450 ns
Gray pointer spread, slow / fast           0.063 / 0.020 ns            0.020 / 0.008 ns
IR drop VDD / VSS, lane (share 2%)         0.025% / 0.022%             0.025% / 0.036%
IR drop VDD / VSS, top (share 1%)          0.152% / 0.167%             0.153% / 0.162%
lane die                                   1,127.04 x 903.42 um        1,127.04 x 903.42 um
top die                                    4,574.88 x 1,134.00 um      4,574.88 x 1,134.00 um
DRC markers, lane / top                    0 / 0                       0 / 0
LVS, router violations, antennas           pass, 0, 0 at both levels   pass, 0, 0 at both levels
coverage lines / branches, lane            100% / 100%                 100% / 98.75%
coverage lines / branches, top             100% / 99.7%                100% / 99.4%
mutants overall / control, lane            26 of 30 / 14 of 20         28 of 30 / 18 of 20
mutants overall / control, top             29 of 30 / 15 of 20         30 of 30 / 16 of 20
=========================================  ==========================  ==========================

Power by group (``make power-groups``, which reads the power check's instance files; release 1.0's from run P2's
files). Combinational cells that synthesis names by number, and repair buffers, carry no module in their names and
count as other, so the module groups hold their registers and named cells.

Lane:

====================  ===========  ===========  ==========
Group                 P2 (mW)      P3 (mW)      Change
====================  ===========  ===========  ==========
FFT                   12.123       8.976        -26.0%
reorder buffer        4.827        1.107        -77.1%
filter                2.554        2.555        +0.0%
history               2.597        2.511        -3.3%
clock tree and gates  7.692        5.723        -25.6%
SRAMs                 16.057       16.057       -0.0%
other                 10.961       8.671        -20.9%
total                 56.811       45.600       -19.7%
====================  ===========  ===========  ==========

Block (each lane counted with the lane's own run):

====================  ===========  ===========  ==========
Group                 P2 (mW)      P3 (mW)      Change
====================  ===========  ===========  ==========
elastic buffers       4.573        3.560        -22.2%
deskew                9.819        6.976        -29.0%
coefficient store     1.910        1.681        -12.0%
switches              5.885        5.833        -0.9%
register file         1.439        1.440        +0.0%
lanes                 227.243      182.400      -19.7%
SRAM                  2.574        2.570        -0.1%
clock tree and gates  12.650       10.802       -14.6%
other                 12.863       9.604        -25.3%
total                 278.958      224.867      -19.4%
====================  ===========  ===========  ==========

The targets of release 1.1 are met: lane power 45.6 mW against 48.3 mW or less, block power 224.9 mW against 245 mW
or less, and 19,047 lane cells at synthesis against 22,870 or fewer. The flip-flops' clock pins are the saving: the
FFT registers are clocked once in two cycles and each reorder word once in 64, and the clock tree and gates take 5.7
mW of a lane against 7.7 mW.

Recorded figures (run Q1)
=========================

The main figures in ``runs/signoff.csv`` were recorded before this run, with ``--record``, on development runs of the
same flow: the lane's on commit ``3d51af8`` (the lane's layout is the same as this run's) and the top's on commit
``7a64ae7``. Those runs found two faults, fixed before this run. The lane's gate-level runs failed on the clock gate
check at a falling edge at time 0, which the random start states make (``7a64ae7``), and the top's electrical check
failed on a 3.96 ns slew at lane 3's scan input, because case analysis holds the scan inputs constant in func and
neither placement nor repair buffered them (``0cb2f2a``, repeaters every 500 um). With the repeaters the top's
figures moved within the record's tolerance, and the record check passed at both levels here.

Outlines, pins and macros
=========================

The pin-order files of both levels (``make lane-pin-order channelizer-pin-order``) are byte for byte those of run P2
(223 and 344 lines). The lane's LEF has the same ``SIZE 1127.04 BY 903.42`` and the same shapes for all 120 pins as
run P2's. The top's hand-off LEF has the same ``SIZE 4574.88 BY 1134`` and the same shapes for all 285 pins as run
P2's. The three history macros in the lane and the coefficient macro and four lanes at the top stand at run P2's
places and orientations.

Clock trees
===========

Each lane gate drives a ``sg13g2_buf_8`` driver and one ``sg13g2_buf_4`` leaf for each eight registers (418
buffers for 76 gates), and the tree builder then made 298 buffers from the lane's clock pin over the gates, the
1,002 ungated registers and the three macros (666 in release 1.0 for the whole lane). On placement estimates at the
slow corner the builder's report gave 1.098 to 1.200 ns of latency. No macro clock pin was over 60 ps ahead of the
registers' mean, so no delay cell was added. The builder's own gated subtrees, tried first, put 35 buffers under a
32-register reorder word and 1,911 in the lane, with 223 ps between registers, which is why the subtrees are built
by script.

At the top the deskew line gates, 416 registers each spread up to 2,400 um along the north band, came out 0.5 ns
later than the registers beside them with one subtree each, and the flat core skew reached 0.79 ns. Copies of at
most 64 registers (seven on each deskew line) brought it to the figures above. Scan chains keep their lengths and
lockup latches (1,753 and 1,752 flops in the lane; 1,134, 1,134, 1,134 and 1,132 with 2, 1, 1 and 0 latches at the
top), and no gate latch is on a chain.

Mutants
=======

The draws moved with the new RTL. Every survivor was run again by hand, with its mutated RTL, and either answered
with a new test or traced to a reason that no input at the ports can show it. Three extra benches came out of this
(``[[extra_bench]]`` in the sign-off configurations, which count for the mutant and coverage checks but not at a
release): ``tb/reset_pulse_tb.sv`` and ``tb/lane_release_tb.sv`` for the lane, ``tb/top_read_hold_tb.sv`` for the
top.

Lane, the first draw of release 1.1 (before the extra benches: 28 of 30 overall, 15 of 20 in control logic):

========  =============================================  ======================================================
Mutant    Change                                         Answer
========  =============================================  ======================================================
15        stage 2 saturation: the high limit's           unreachable: every value into the FFT's saturation
          condition inverted                             stays within 23,175 of zero (specification, FFT), and
                                                         a random full-scale search peaked at 15,252
21        stage 3 saturation: the low limit moved to     unreachable, by the same bound
          -32,752
93        ``frame`` never reset                          equivalent: every reader of ``frame`` also needs
                                                         ``strobe``, which is 0 in every cycle where the
                                                         mutant's ``frame`` differs; set aside by the check
                                                         in the later runs
94        ``strobe`` stuck at 1 in ``if (frame)`` of     unreachable: ``in_frame`` is high only with
          the validity verdicts                          ``in_strobe`` (interface, lane ports)
95        ``frame_good`` next value inverted             caught by ``lane_release_tb`` (``+release=128``): a
                                                         lane released at the other slot parity counts its
                                                         partial first frame good. Through the top it cannot
                                                         show, because the lanes and the top's strobe leave
                                                         reset together
98        ``out_frame`` never reset                      caught by ``reset_pulse_tb``: a ``rst_n`` pulse
                                                         shorter than a cycle on bin 0 leaves ``out_frame``
                                                         high with ``out_valid`` low, which the top's lane
                                                         output assertion fails
103       ``strobe`` never reset                         equivalent under legal inputs: through the top
                                                         ``in_strobe`` is held by the same reset; at the lane's
                                                         own ports it adds at most one strobe to a partial
                                                         first frame that is never counted good
========  =============================================  ======================================================

Release 1.0's lane control survivors 93, 95 and 103 were drawn again (above); 92, 100 and 102 were not.

Top, the first draw of release 1.1 (before the extra bench: 28 of 30 overall, 15 of 20 in control logic):

========  =============================================  ======================================================
Mutant    Change                                         Answer
========  =============================================  ======================================================
16        remap ``fill_count[0]`` cleared in the idle    equivalent: every way out of idle loads
          arm                                            ``fill_count`` with 0, and it is read only in the
                                                         fill states
27        lane 3 history ``age == 0`` stuck at 0, for    equivalent: for that tap the age is 2 or 6, never 0
          the tap of ``j = 2``
91        remap ``frame_agree`` never reset              equivalent: read only at a compare boundary at least
                                                         12 frames after a remap start, and rewritten every
                                                         frame before that
95        APB request synchronizer stage 1 never reset   unreachable with the specified clocks: the request is
                                                         cleared when the crossing reset is asserted, and a new
                                                         one needs two APB edges (80 ns) after release while
                                                         the core side is free within four core edges (29 ns)
102       elastic buffer 1 ``read_i`` loaded in the      equivalent: the deskew line takes ``read_i`` at the
          decide cycle instead of the strobe cycle       decide edge, and the read pointer moves in a decide
                                                         cycle only by a flush, after which no read follows
106       core registers' read data follows the live     caught by ``top_read_hold_tb``, which reads REMAP
          value outside the access cycle                 across a change of the rotation state
109       port 0 core reset synchronizer: the test-mode  unreachable in func: that arm is selected only with
          arm passes the inverted reset                  ``test_mode`` at 1, in shift, where no stream or APB
                                                         output is specified
========  =============================================  ======================================================

Each "equivalent" and "unreachable" answer was also run: a copy of the locked bench with an unmutated copy of the
design beside the mutated one, both driven alike, compared every output at every core and APB edge after reset, in
all twelve runs from zero, all-ones and random starts (36 runs a mutant), and found no difference for the top's
survivors other than 106. For the lane's saturation and reset mutants a lane-level probe compared output traces in
the same way. At the top the sign-off command did not try the survivors for equivalence, since its prover cannot
model the top's memories and loops.

In run P3 the lane caught 28 of 30 overall (survivors 15 and 21) and 18 of 20 in control logic (survivors 94 and
103), and set aside 7, 25 and 93 by rule. Mutant 7 ties a gate's test enable to 0, which the check sets aside as
finding G4 says; ``make gate-test-check`` is the test that catches it. The top caught 30 of 30 overall, its prover
showing 16 and 27 equivalent, and 16 of 20 in control logic (survivors 91, 95, 102 and 109). By the design's own
bench alone, which binds at a release, the lane catches 93.3% overall.

Hand-off
========

``make handoff`` gathered 34 files in ``build/handoff`` with ``manifest.txt`` (size and sha256 of each), on run
P3's layouts; the clone then held commit ``3e47ddc``, whose changes since ``3e4269e`` touch documents and the
density-rules target only:

==================================  ============
File                                Bytes
==================================  ============
lane.gds                              32,734,190
lane.lef                                  55,468
lane_slow.lib                            375,373
lane_typ.lib                             376,477
lane_fast.lib                            376,073
lane.v                                 4,561,798
lane_maxrc_slow.spef                  24,505,104
lane_nominal_typ.spef                 24,505,101
lane_minrc_fast.spef                  24,505,104
lane.func.slow.sdc                         1,856
lane.func.typ.sdc                          1,857
lane.func.fast.sdc                         1,858
lane.shift.slow.sdc                        1,795
lane.shift.typ.sdc                         1,796
lane.shift.fast.sdc                        1,797
lane_clock_arrivals.txt                      716
lane_pin_order.csv                         6,707
channelizer.gds                       65,265,872
channelizer.lef                          107,472
channelizer_slow.lib                     865,144
channelizer_typ.lib                      886,862
channelizer_fast.lib                     886,352
channelizer.v                          4,298,599
channelizer_maxrc_slow.spef           24,690,091
channelizer_nominal_typ.spef          24,690,088
channelizer_minrc_fast.spef           24,690,091
channelizer.func.slow.sdc                  6,418
channelizer.func.typ.sdc                   6,405
channelizer.func.fast.sdc                  6,412
channelizer.shift.slow.sdc                 2,731
channelizer.shift.typ.sdc                  2,763
channelizer.shift.fast.sdc                 2,748
channelizer_clock_arrivals.txt             1,859
channelizer_pin_order.csv                 11,285
==================================  ============

``make -k handoff-check`` passed. The hand-off constraints gave every port the same worst setup and hold slack as the
committed ones, 0.0000 ns apart in all 12 runs (lane 118 ports, top 283). The read-back of the views against flat
timing is in ``doc/integration.rst`` (Accuracy of the views): the stream and APB outputs read 44 to 191 ps
pessimistic on the views, which is the clock reconvergence credit that flat timing takes against the budgets'
reference registers and a view cannot carry, as the same note explains.

Density rules
=============

Run D2 is ``make drc-density`` on run P3's GDS of both levels: a copy of each level's sign-off configuration with
the kit's density rules switched on and its extra rules off, in a folder of its own and under a 2-hour limit. The
blocks carry no metal or active fill, so the density rules are expected to fail, and they are listed here, not
waived.

The lane's run took 530 s. Its GDS still matched the database, every rule of the main deck passed, and 12 density
rules failed: the global minimum density of Activ (AFil.g, 35%), of Metal1 to Metal5 (M1.j to M5.j, 35%) and of
TopMetal1 and TopMetal2 (TM1.c and TM2.c, 25%), and the minimum coverage of Metal2 to Metal5 with filler in each
800 x 800 um window (M2Fil.h to M5Fil.h, 25%, three windows each).

The top's run took 1,933 s. Its GDS matched the database, every rule of the main deck passed, and the same 12
density rules failed, with 22 windows of 800 x 800 um under 25% on each of Metal2 to Metal5.

Chip integration must add Activ and metal fill on Metal1 to TopMetal2 over the blocks, to the kit's minimum
densities over the chip and in every 800 x 800 um window, and run the density rules on the filled chip. The blocks'
own DRC and LVS checks pass without fill.

Open
====

- The cell counts stand in ``signoff/pending`` against the plan's estimates with their new figures: the lane's 19,047
  against 18,000 and the block's about 87,900 against 87,000; the top's own 11,668 is now under its 15,000.
- The density rules fail at both levels (run D2, above), since the blocks carry no metal or active fill; chip
  integration must add it.
- Mutant survivors that no input at the ports reaches (lane 15, 21, 94 and 103; top 91, 95, 102 and 109) are
  listed above with their reasons. The extra benches do not count at a release; the design's own bench alone catches
  93.3% of the lane's draw.
- The lane's own skew is 0.189 ns at the slow corner against its 0.2 ns share, 2 ps more than in release 1.0.
- The core-domain registers that APB writes keep their multiplexers (specification, Clock gating). The enables of the
  reorder words, the elastic buffer entries and the held coefficient word decode several levels of logic; every
  enable meets its gating check with at least 1.156 ns at the slow corner.
- The clock tree was judged from the tree builder's report, the latency of each gate group and the flat skew check.
  No picture of the clock nets alone was made: OpenROAD's net selection is not available without its window.
- ``tb/gate_test_tb.sv`` holds one gate shut by forcing a net inside the kit's cell model (``delayed_SCE``), a name
  that a change of the kit's models would move.
- The wrapper's check has one branch that only a gate passing no edge reaches, so the lane's branch coverage is
  98.75%.
