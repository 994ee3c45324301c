==============================
P9: release run of release 1.5
==============================

Run P9 is ``make -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``53fe066`` with ``build/`` empty
(4,439 s on four threads), then ``make handoff`` (94 s) and ``make -k handoff-check``
(96 s). It built both levels from their sources, signed off the lane and the top, and ran every
project check. Both sign-off runs wrote their figures to ``runs/signoff.csv``. Its layouts are those of the working
build from which the commit was made, on which the checks of runs A1 and K1 ran: both routed DEFs are equal by sha256
(lane ``addcd247``, top ``82bce90c``).

Run P8 was the first release run, on commit ``e9f8f59`` (4,154 s, then ``make handoff``, 91 s): SIGNOFF PASS for the
lane (29 passed) and the top (30 passed), and every project check passed but one, flat timing in shift at the fast
corner, whose hold slack was -0.001 ns at ``apb_prdata[4]``. The top's own sign-off run gave that output +0.106 ns
over the lanes' views: flat timing counts the output budgets from the mean clock arrival over all registers, the
lanes' included, 0.107 ns later. Commit ``53fe066`` gives the APB outputs a shift hold margin of 0.15 ns in the
routed hold ECO (specification, Hold margins); nothing else changed, and the lane's layout is run P8's (equal by
sha256). Run P8's figures below are marked where they differ.

Run R5 rebuilt release 1.4 from its commit ``8391fe4`` (``make -k signoff``, 3,894 s), which gives release 1.4's
figures and layouts for the comparisons here. Run A1 proves release 1.5's function equal to release 1.4's, and run K1
is the equivalence tool on the top's final netlist. Trials L3 to L8 and T3 to T11 are the layout attempts that led to
commit ``e9f8f59``, made on the working tree between commits ``948db0b`` and ``e9f8f59`` and judged at placement or on
the flow's own routed reports; they are not release runs.

Verdicts
========

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable because the runs wrote their figures rather than comparing them. Every project check passed (``make -k signoff`` ended with exit 0):

=======================================  =====================================================================
Check                                    Result
=======================================  =====================================================================
scan chains and shift (lane, top)        0 mismatches on every chain; top 1,143, 1,143, 1,143, 1,140 and 4 x
                                         3,505, lane 1,753 and 1,752, equal to the scan target
shift hold exception                     PASS, 42 excepted pins
latency, four-state, gate test, shadow,  pass; the broken-gate run fails on the broken gate, as it must
rotation port benches
floorplan checks (placed top, both       0 failed; 20 and 30 whole clusters, every logic cell within 206.2 um
levels after the trees)                  (lane) and 213.1 um (top) of one; 606 and 637 tie cells of at most 8
                                         pins, spares included
revision code                            0x03 in the final netlist
pins and places                          pin order and LEF pins of both levels equal to release 1.2's (343 and
                                         222 rows, 285 and 120 pins); macro and lane places equal to release
                                         1.4's
hold cells by mode                       lane 185, all timed in func; top 325, 320 timed in func and 5 in
                                         shift alone
layout report                            classes, area and scan hops below
flat timing, skew, Gray spread, power    PASS at both corners and modes; the bench on the routed netlists: 12
                                         runs passed, 0 failed
=======================================  =====================================================================

Release 1.4 rebuilt (run R5)
============================

Run R5 is ``make -k signoff`` on a clean clone of commit ``8391fe4`` with ``build/`` empty and the locked limits beside
it, 3,894 s. It rebuilt release 1.3's two levels, the ECO on release 1.3's top and release 1.4's patched synthesis
(``build/eco/synth.v``), and ran the sign-off command on the lane and on ``channelizer_eco``::

    SIGNOFF FAIL lane: 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL channelizer_eco: 29 passed; failed: lock, levels, record; not applicable: rebuilt, faults

Every check passed but these:

- ``lock``, at both levels: ``tb/channelizer_tb.sv`` and ``tb/rotation_port_tb.sv`` differ from the locked files,
  which are release 1.4's bench as ``eco/tb.patch`` makes it; the commit keeps release 1.3's bench in ``tb/`` and the
  patch beside it. This is the failure that the lock of release 1.5 gives every earlier commit.
- ``levels`` at the top: the lane's report says FAIL, for the lane's lock alone.
- ``record`` at the top: the commit's ``runs/signoff.csv`` has no rows for ``channelizer_eco``, since run P7 wrote them
  with ``--record`` and they were committed after it (``a2e6b17``).

The project's own checks did not run in the same call, because ``make signoff-eco`` stops at the failed sign-off
before it links the sign-off runs where the checks read them. With the links made by hand (``mkdir -p
build/signoff/release; ln -s ../lane ...; ln -s ../channelizer_eco ...``), ``make -k own-checks-eco`` in the same
clone passed every check (338 s): scan shift on every chain, the shift hold exception, the latency, four-state, gate
test, shadow and rotation port benches, the floorplan checks with the used spares, the revision code 0x03, the pins,
release 1.3's bench with its causes, the new paths, the masks (8 layers changed), flat timing, skew, Gray spread and
power. Its figures are run P7's: lane setup +0.747 ns and hold +0.128 ns, top setup +0.453 ns and hold +0.121 ns,
power 45.794 mW a lane and 226.973 mW for the block.

Function (runs A1 and K1)
=========================

Release 1.4's patches are folded into ``rtl/`` and ``tb/`` (``git apply eco/rtl.patch eco/tb.patch``); the folded
files equal the locked bench and ``signoff lock`` passes. The lane's synthesized netlist equals run R5's by sha256
(``a1bab606``). The top's does not, because its synthesis reads the lane's timing view, which the new lane changes.

Run A1 is ``make release14-equiv RELEASE14_SYNTH=<R5>/build/eco/synth.v`` on run P9's layout (and before on run
P8's, with the same result): the sign-off command's
``equiv`` check proves the final top netlist equal to release 1.4's patched synthesis, register by register, in
functional mode (scan enable and test mode at 0, scan outputs not compared)::

    PASS  equiv        6 of 6 items passed, 18 s

Run K1 is ``make channelizer-equiv``: the equivalence tool on the top's final netlist against the RTL, with scan enable
and test mode at 0, the scan outputs taken off both sides, every clock listed and both resets held for three ticks.
On run P9's netlist the tool gave no answer: after 715 s of its 900 s budget, ``INCONCLUSIVE (exit 2):
budget-exhausted ... no relation between the registers was found``, with the hint that ``unset_registers:
chosen_after_reset`` might hold. On run P8's netlist it ended alike after 704 s, and a second run there with that
line added to the same job ended the same way (``INCONCLUSIVE``, no relation, 704 s). As for release
1.2, the equivalence tool settles nothing on the top; the sign-off command's ``equiv`` (run A1, and in runs P8 and P9
against the top's own synthesis) and ``rtl`` checks, which compare the same netlist, pass.

The bench, the rotation port bench (``make rotation-check``, release 1.4's ``eco-rotation-check``), the own benches,
mutants and coverage ran as in run P7 (Verdicts): mutants 28 of 30 and 18 of 20 in control logic in the lane, 30 of
30 and 16 of 20 at the top; lines 100% at both levels, branches 98.75% in the lane and 99.39% at the top.

The causes and their fixes
==========================

Each cause is given as found in release 1.4's layouts (run R5, the same as run P7's), with the change and the cell
classes before and after at the stage where it acts. The specification (Release 1.5) gives the derivations.

Rebuffering at placement (lane)
-------------------------------

``flow/lib/buffer_trees.py`` on run R5's lane groups the 2,627 rebuffering buffers by the root net of their tree:

=================================================  =====  =======  =======================================
Root net                                           Trees  Buffers  Loads, span
=================================================  =====  =======  =======================================
``scan_en``                                        1      628      3,581 scan enables, 1,803 um
tiehi net of registers without reset and SRAM      1      573      3,444 pins, 1,803 um
pins (``_15732_``)
the filter's ``strobe``                            1      32       160 loads
other logic nets                                   616    1,394    979 on nets over the fanout limit of 8,
                                                                   415 on trees of at most 8 loads
=================================================  =====  =======  =======================================

Timing needed few of them: the lane's worst setup slack at placement was +0.81 ns in run R5. The change
(``flow/lib/place.tcl``): global placement with timing but without its repair passes
(``-keep_resize_below_overflow 0``), the 540 synthesized buffers taken out first (all but those next to a port),
the scan enable and the ties planned (below), and the fanout limit left to the design rule repair. At placement
(trial L3, then run P9's flow): rebuffering buffers 2,668 to 0, design rule buffers 196 to 1,242, ties 412
to 526, setup slack +0.81 to +0.66 ns.

Tie cells
---------

Cause: the design rule repair gives each tied pin or two a tie of its own (RSZ-9912: 412 ties added in release 1.4's
lane, one for each of 409 tielo pins), and the tiehi net of the registers without reset hung on 573 placer buffers.
Change: ``flow/lib/ties.tcl`` shares them eight to a tie within 120 um after each repair, and holds them dont_touch,
since every later repair parts them again by its own rule (trial L3: 855 ties after the placement repair with 80 um
groups, 963 at the end of the flow until they were held). At 80 um the lane had 500 tiehi cells, at 120 um 458, for
3,447 pins (trials L3, L4). Run P9: lane 458 tiehi and 68 tielo (526 ties and no buffer behind a tie) against 412
ties and 573 buffers; top 482 and 19 against 681.

Scan enable
-----------

Cause: 628 placer buffers on the lane's scan enable, and repair trees at the top. Change: a planned tree
(``flow/lib/fanout_tree.tcl``). The first version parted the loads by halving at the median (trial L3) and gave 746
buffers, since halving leaves groups short of eight; taking the loads in rows (``tie_groups``) gave 590. Run P9: lane
590 (511 leaves), top 460.

Hold
----

Cause: hold was repaired with the scan enable free after the tree and on global routes, at the lane's 0.15 ns for
every endpoint, set for the history SRAMs' data pins, and on the routed lane at 0.12 ns; run H1 found 125 of the
lane's 257 routed hold buffers on shift paths alone. The margins derived from run R5's pairs are in the specification
(Hold margins). Change: repair after the trees and on global routes only where hold misses (0.02 ns), func with the
SDC's case analysis, shift in sessions of its own, and the routed ECO to 0.07 ns (lane), 0.125 ns at the history
SRAMs' inputs and 0.075 ns (top), one mode a session, with delay cells; at the top the hold repair takes delay cells
alone (``hold_delay_only_buffers``), which took the top from 572 to 290 hold cells (trials T8 and T9), and run P9's
0.15 ns at the APB outputs in shift added 35 (run P8: 290).

======================  ==========  ==========  ==========  ==========
Hold cells              Lane 1.4    Lane 1.5    Top 1.4     Top 1.5
======================  ==========  ==========  ==========  ==========
all                     873         185         1,137       325
timed in func           582    185         965    285
shift only              291   0           172   5
======================  ==========  ==========  ==========  ==========

At sign-off the worst hold slack is +0.075 ns in the lane (both modes, fast corner), +0.120 ns at the top and +0.120
ns flat in both modes (run P9), against release 1.4's +0.128, +0.121 and +0.028 ns (flat shift, APB outputs).

Scan stitching
--------------

Cause: chains stitched by rows before the trees put consecutive flops on leaves that share nothing:
``flow/lib/scan_leaves.py`` on run R5's lane finds 32.0% of hops on one leaf and 12.2% on a neighbouring one.
Change: the chains are stitched after the trees, feed by feed and leaf by leaf (``scan_order``). A first version that
took the leaves in rows by their centres (trial L7) gave 80.9% and 3.9% with 241 hop buffers; going from feed to
nearest feed gave run P9's figures. Hop buffers stand past 100 um (40 um before):

==================  ==========  ==========  ==========  ==========
Hops                Lane 1.4    Lane 1.5    Top 1.4     Top 1.5
==================  ==========  ==========  ==========  ==========
same leaf           1,120       2,836       1,930       3,795
neighbouring leaf   429         507         941         619
lockup latch        0           0           4           4
other               1,954       160         1,690       147
hop buffers         210         128         180         84
==================  ==========  ==========  ==========  ==========

Long nets at the top
--------------------

Cause: the design rule repair buffers the bands' long nets by its own rule (RSZ-0037, 490 long wires at placement,
2,429 buffers in 784 nets). Change tried (trial T6): a planned tree for every net over 800 um, ``buf_4`` within 600
um, ``buf_8`` within 1,000 um and ``buf_16`` above, from the derivation in the specification (Long nets): 642 nets
took 2,408 planned buffers, and the repair still added 1,690 in 915 nets, against 2,429 from the repair alone, so the
plan was dropped. Loosening the pre-route slew bound from 0.8 to 1.5 ns (trial T11, with trial L8's lane) cut the top's
repair buffers from 2,363 to 1,766, but the top's flow setup slack fell to +0.363 ns and its hold cells rose to 804,
so it was not kept. Run P9 keeps the repair's buffering: 2,363 repair buffers against 2,578.

Antenna diodes at the lanes' inputs
-----------------------------------

Cause: one diode beside each of the 324 lane input pins, put in before routing because the lane's view was taken to
carry no gate area. The lane's LEF from the layout tool gives all 82 inputs their gate area and partial metal areas,
so the pre-route diodes were dropped and the antenna repair after global routing judges the nets. Run P9: the top's
repair found 29 violations on global routes and mended them with jumpers, layer changes near the gate, and no diode
(ANT-9401: 0 diodes); the router's routed antenna check found none, the top carries no antenna diode, and sign-off's
``antenna`` check passes at the top (Verdicts). None of the 324 diodes was needed.

Cell sizes
----------

``repair_timing -recover_power 100`` after the trees, as a stage of its own, was tried three ways. In the lane at a
setup margin of 0.45 ns on the placement (sign-off's +0.30 ns and room for the routes) it changed nothing (trial L4);
at 0.15 ns it resized 801 cells and saved 1,771 um2, with the lane's routed setup at +0.402 ns, but the top built
with that lane's views needed 1,121 hold cells against 568 (trials L5 and T5). At the top at 0.3 ns it took out 573
buffers and added 200, and the design rule repair after it lost 1.3 ns of setup on the placement, which the repair on
global routes bought back with more cells: 17,941 cells and 698 hold cells (trial T7). No recovery stage is kept, and
the area target is open (below).

Clock routing
-------------

The core clock's trunk, branches, lane feeds, taps and the tap trees' roots at the top (29 nets) route with
``CLOCK_TRUNK_NDR``, twice each layer's spacing; the lane's port and root nets and 12 of the top's already carried
the tree builder's ``CTS_NDR_0``. In run R5's top 28 of the 40 trunk and root nets had no rule.

Other trials
------------

- Trial L6: ``sg13g2_buf_2`` in the lane's tree buffers and as gate leaves gave a clock edge of 179.6 ps at the
  typical corner against sign-off's 150 ps (74 of 3,525 clock pins); with ``buf_2`` only in the tree builder's list
  the lane's skew rose from 0.117 to 0.166 ns at sign-off for 1,851 um2 of area. Neither was kept.
- Trial L8: delay cells alone for the lane's hold repair and hop buffers past 200 um took the lane to 21,924 cells
  (116 hold cells, 29 hop buffers), but the top built with that lane's views needed 867 hold cells and kept +0.395 ns
  of setup in the flow (trial T11 without its slew change), so the lane stayed as in run P9.
- Trial T10: ``set_opt_config -area_per_period 0.3`` for the top's setup repair took its rebuffering from 864 to 959
  and its hold cells to 330, for 17,180 cells; not kept.
- The revision code's line of tie pairs, placed beside its readers, landed on spare cluster 15 once the new RTL moved
  the readers; ``flow/lib/revision_code.tcl`` now takes the nearest row clear of fixed cells.
- Taking out every synthesized buffer joined the lane's two scan outputs on one net; buffers next to a port stay.
- The top's clock groups once came out 0.103 ns apart on the routed extraction against the 0.1 ns tolerance
  (trial T7); run P9's are within 0.090 ns.

Targets
=======

==============================  ========================  ====================  ==========================  ====
Figure                          Release 1.4 (P7)          Target                Release 1.5 (P9)            Met
==============================  ========================  ====================  ==========================  ====
lane, placed cells of the       23,526                    21,700 or fewer       22,091                      no
function
top, placed cells of the        18,564                    16,300 or fewer       17,139                      no
function
block, placed cells of the      112,668                   103,100 or fewer      105,503                     no
function
hold buffers and delay cells,   873 / 1,137, of them 291  350 / 500 or fewer,   185 / 325, of them 0 / 5    yes
lane / top                      / 172 on paths that only  shift only apart      shift only
                                shift times (run R5)
standard-cell area, macros      415,862 / 434,333 um2     3% or more below      410,107 (-1.38%) / 425,001  no
apart                           (run R5)                  release 1.4's         um2 (-2.15%)
lane and block power,           45.8 / 227.0 mW           no higher, by group   46.4 / 227.6 mW; lane       no
workload, typical                                                               clock tree and gates 6.41
                                                                                mW against 5.71
setup slack at sign-off, lane,  +0.747 / +0.453 / +0.442  +0.30 ns or more      +0.606 / +0.361 / +0.361    yes
top, flat                       ns                        each                  ns
hold slack, both modes, both    flat shift +0.028 ns      +0.05 ns or more      lane +0.075, top +0.120,    yes
levels and flat                 (APB outputs)             each                  flat +0.120 ns (both
                                                                                modes)
lane skew, slow                 0.193 ns (share 0.2)      0.18 ns or less       0.197 ns                    no
core skew, flat, slow           0.609 ns (limit 0.7)      0.60 ns or less       0.514 ns                    yes
==============================  ========================  ====================  ==========================  ====


The rows that are not met stand in ``signoff/pending`` with their best figure and what limits it, and in the run
record (``runs/P9_release.rst``, The causes and their fixes).


Power by group
==============

On the workload run at the typical corner (sign-off's power check), by group (``make power-groups``), release 1.4 from
run R5:

============================  ========  ========  ============================  ========  ========
Lane group                    1.4 (mW)  1.5 (mW)  Top group                     1.4 (mW)  1.5 (mW)
============================  ========  ========  ============================  ========  ========
FFT                           8.992     9.009     elastic buffers               3.559     3.559
reorder buffer                1.110     1.086     deskew                        6.969     6.985
filter                        2.564     2.595     coefficient store             1.706     1.682
history                       2.512     2.493     switches                      5.833     5.864
clock tree and gates          5.706     6.407     register file                 1.638     1.631
SRAMs                         16.061    16.060    lanes                         183.174   185.752
spare cells                   0.148     0.148     SRAM                          2.575     2.573
other                         8.702     8.640     clock tree and gates          11.433    10.483
                                                  spare cells                   0.222     0.222
                                                  other                         9.863     8.799
total                         45.794    46.438    total                         226.973   227.551
============================  ========  ========  ============================  ========  ========

The lane's clock tree and gates take 0.701 mW more, and the other lane groups 0.057 mW less; at the top the clock
tree and gates take 0.950 mW less and the other logic 1.064 mW less, but the four lanes' 2.578 mW more leave the block
0.578 mW above release 1.4. The lane's tree builder put 354 buffers on the new placement (276 ``buf_4``, 62
``buf_8``, 16 ``buf_16``) against 317 (289, 18, 10); the flow's power report with default activity gives the lane's
clock group 6.67 mW against 6.04 mW on release 1.4's lane. Trials without ``buf_16`` in the tree builder's list and
with a skew bound of 0.1 ns gave 6.79 and 6.69 mW, and were not kept (``signoff/pending``, ``lane_power``).

Layout and timing
=================

Cells by class, release 1.4 (run R5) against release 1.5 (run P9), function cells only (``make layout-report``):

=============================================  =========  =========  =========  =========
Class (function cells)                         Lane 1.4   Lane 1.5   Top 1.4    Top 1.5  
=============================================  =========  =========  =========  =========
synthesized                                       19,047     19,047     11,871     11,881
clock gate drivers, branch and leaf buffers         +418       +418       +455       +454
clock tree buffers                                  +317       +354       +577       +578
rebuffering buffers and inverters                 +2,627          0       +899       +864
slew, load, fanout and length repair buffers        +161     +1,289     +2,578     +2,363
cells of rebuilt logic cones                        +300        +77       +170          0
hold buffers and delay cells                        +873       +185     +1,137       +325
port buffers                                        +111       +111       +262       +262
scan hop and scan port buffers                      +210       +128       +180        +84
tie cells                                           +412       +526       +681       +501
antenna diodes                                        +1         +1       +324          0
synthesized buffers and inverters removed           -745       -548       -244       -759
synthesized cells of rebuilt cones                  -206        -85       -456          0
scan enable tree buffers                               0       +590          0       +460
synthesized tie cells merged into a neighbour          0         -2         -1         -2
clock gate copies                                      0          0        +18        +18
clock latency matching buffers                         0          0        +44        +41
clock trunk, branches, taps and shift feeds            0          0        +36        +36
repeaters from ports to lanes                          0          0        +29        +29
scan lockup latches                                    0          0         +4         +4
gap                                               +4,479     +3,044     +6,693     +5,258
placed                                            23,526     22,091     18,564     17,139
=============================================  =========  =========  =========  =========

=============================================  ==================  ==================
Figure                                         Release 1.4 (R5)    Release 1.5 (P9)
=============================================  ==================  ==================
lane setup, hold at sign-off                   +0.747, +0.128 ns   +0.606, +0.075 ns
top setup, hold at sign-off                    +0.453, +0.121 ns   +0.361, +0.120 ns
flat setup func slow, hold func fast           +0.442, +0.127 ns   +0.361, +0.120 ns
flat shift hold fast                           +0.028 ns           +0.120 ns
clock gating checks, flat                      +1.452, +0.411 ns   +1.022, +0.456 ns
core skew, latest arrival, flat slow           0.609, 3.998 ns     0.514, 3.825 ns
core skew, latest arrival, flat fast           0.288, 1.797 ns     0.226, 1.711 ns
lane skew slow, fast (lane alone)              0.193, 0.083 ns     0.197, 0.092 ns
rx and APB skew, latest arrival, flat slow     0.194, 1.414 ns     0.222, 1.424 ns at most
Gray pointer spread slow, fast                 0.021, 0.014 ns     0.016, 0.009 ns
static IR drop, top and lane                   0.178%, 0.023%      0.155%, 0.025%
cell area, lane and top                        415,862, 434,333    410,107, 425,001 um2
wire length, lane and top                      1,204,100,          1,191,419,
                                               2,136,800 um        2,028,231 um
=============================================  ==================  ==================

The top's setup slack falls from +0.453 to +0.361 ns at sign-off, within the target. Its worst path runs within the
register file, from ``u_core_registers.load_address[1]`` to ``load_address[5]`` (the coefficient address counter);
the next ones, at +0.485 ns and more, are the elastic buffers' pointers into their synchronizers.

Hand-off
========

``make handoff`` gathered 34 files in ``build/handoff`` with their sizes and sha256 in ``manifest.txt``, and ``make
-k handoff-check`` passed: flat on the delivered netlists and the sign-off extractions, the hand-off constraints give
every port the same worst setup and hold slack as the committed constraints, 0.0000 ns apart on all 118 ports of the
lane and 283 of the top, in both modes at the three corners; the read-back of the delivered Liberty views in a
wrapper wrote its table of slack by port group against flat timing, and the target ended with exit 0.
Against release 1.4's files: both pin-order files are equal to release 1.2's, which release 1.4 kept (``make
pins-check``); the LEFs keep the outline and every pin shape (``flow/eco/lef_pins.py``) and differ in the antenna
figures of 41 lane pins and 222 top pins, and the top's LEF writes its pins in another order; every other file is new.

The pictures ``runs/channelizer_routed.png``, ``runs/lane_routed.png``, ``runs/channelizer_spares.png`` and
``runs/lane_spares.png`` were made (``make runs-pictures spares-picture``) from the working build whose routed DEFs
equal run P9's by sha256.
