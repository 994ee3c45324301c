==============================
P7: release run of release 1.4
==============================

Run P7 is ``make -k signoff SIGNOFF_ECO_FLAGS=--record`` on a clean clone of commit ``8391fe4`` with ``build/``
empty (4,456 s on four threads), then ``make handoff-eco`` (91 s), ``make -k handoff-check-eco`` (90 s) and ``make
eco-picture runs-pictures``. It built both levels of release 1.3 from their sources, made the ECO on release 1.3's
routed top, signed off the lane and the ECO's top, and ran every project check on the ECO's top. The release 1.3
layouts that it built are those of run P6: the lane's routed DEF and the top's are equal by sha256 to run P6's (lane
``caae363a``, top ``a211c4e5``), so the ECO starts from release 1.3's routed top as it was signed off. The sign-off
run of the ECO's configuration wrote its figures to ``runs/signoff.csv`` (rows ``channelizer_eco``). Later commits
change documents and run records only.

Runs D3 and D4 are the kit's extra and density rules on the ECO's stream (``make eco-drc-extra`` and ``make
eco-drc-density`` in the same clone, once the stream was written). Run R3 rebuilt release 1.3 from its own commit
for the lane's hand-off files, and run R4 signed off release 1.3's top again from commit ``8391fe4``. Run F1 is a probe of the new field's test.

Verdicts
========

::

    SIGNOFF PASS lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS channelizer_eco: 31 passed; not applicable: rebuilt, faults, record

The lane's run found no locked limits to compare with, because they were not yet in place beside the clone when it
started; they were in place for the ECO's run, whose lock group passed (2 of 2), and ``signoff run signoff/lane.toml
--only lock`` on the same clone afterwards passed (3 of 3). The ECO's ``record`` is not applicable because the run
wrote the figures rather than comparing them. Every project check passed:

=======================================  =====================================================================
Check                                    Result
=======================================  =====================================================================
scan chains and shift (lane, ECO top)    0 mismatches on every chain; chains traced from the ECO's netlist:
                                         1,143, 1,143, 1,143, 1,140 and 4 x 3,505, equal to the scan target;
                                         lane 1,753 and 1,752
shift hold exception                     PASS, 42 excepted pins, on the ECO's netlist
latency, four-state, gate test, shadow   pass on the patched RTL
benches
rotation port bench                      pass (``make eco-rotation-check``, below)
floorplan checks of the top              every check of release 1.3 passes on the ECO's layout but
                                         ``spare_wiring``, which fails on the used spares alone (expected)
spares of the ECO                        the 9 used spares are the mapping's; tie fanout 8 at most; counts and
                                         reach given as figures (Spare cells, below)
lane floorplan checks after the trees    0 failed
revision code                            0x03 on the ECO's netlist; release 1.3's netlist reads 0x02 and fails
                                         the same check against 0x03
pins against release 1.3                 pin-order file equal; LEF outline (4,574.88 x 1,134 um) and 285 pins
                                         equal
release 1.3's bench on the ECO's         12 runs fail, in 18 checks, each traced to ``ID`` (below); 0 faults
netlist
new paths                                setup and hold met at both corners (below)
masks                                    38 layers compared; 8 changed, all of them Metal2 to Metal5 and Via1
                                         to Via4; every base layer equal
flat timing, skew, Gray spread, power    PASS at both corners, spare flops included
hand-off check                           every port of both levels 0.0000 ns from the committed constraints,
                                         both modes, three corners
=======================================  =====================================================================

The change
==========

``eco/rtl.patch`` adds the remap sequencer's port register as an output (``rotation_port``), takes it into the core
registers as ``STATUS`` bits 14:13 (``{17'd0, rotation_port, running, ...}``) and sets the revision code's
``REVISION`` to 8'h03. ``eco/tb.patch`` makes the locked bench expect ``ID`` 0x43484E03, models ``STATUS`` bits
14:13 at every ``STATUS`` read, and adds the rotation runs (Tests, below) and ``tb/rotation_port_tb.sv``. Make applies
both to a copy under ``build/eco/src``, and the copy is synthesized with release 1.3's synthesis script into
``build/eco/synth.v``, the ECO configuration's ``files.synth`` (11,887 cells as the sign-off command counts them, as
in release 1.3; 22 um² more cell area).

``git diff --stat 9d4e8a3 -- rtl tb constraints flow tools`` on commit ``8391fe4``::

     flow/channelizer/check_floorplan.tcl |   2 +-
     flow/eco/antenna_ratios.py           |  53 +++++
     flow/eco/check_spares_eco.tcl        | 162 ++++++++++++++
     flow/eco/compare_masks.py            | 213 ++++++++++++++++++
     flow/eco/eco.mk                      | 283 ++++++++++++++++++++++++
     flow/eco/finish.tcl                  |  24 ++
     flow/eco/new_paths.tcl               |  43 ++++
     flow/eco/picture_eco.py              | 254 ++++++++++++++++++++++
     flow/eco/placed_def.py               |  65 ++++++
     flow/eco/rotation_port.tcl           | 409 +++++++++++++++++++++++++++++++++++
     flow/eco/route_changed.tcl           |  78 +++++++
     flow/eco/splice_routes.py            | 100 +++++++++
     flow/eco/test_compare_masks.py       | 103 +++++++++
     flow/eco/test_eco_scripts.py         | 101 +++++++++
     flow/lib/check_floorplan.tcl         |   2 +-
     flow/lib/check_spares.tcl            |   2 +-
     flow/lib/hold_buffer_modes.tcl       | 126 +++++++++++
     17 files changed, 2017 insertions(+), 3 deletions(-)

``rtl/``, ``tb/``, ``constraints/`` and ``tools/`` are unchanged. Four existing files of ``flow/`` change, none in
what it builds: ``flow/eco/test_eco_scripts.py`` gains tests of the new scripts (its 213 lines stand), and the three
floorplan check files change one message each, the name of the forbidden regions, which run P6's record noted: the
top's check printed "4 lane channels and the coefficient macro's pin strip" and now prints "3 lane
channels and the coefficient macro's pin strip"; the lane's names its "3 history macro pin strips". Their boxes and
rules are release 1.3's. The ``Makefile`` outside these folders includes ``flow/eco/eco.mk``, makes ``make signoff``
release 1.4's whole sign-off and keeps release 1.3's as ``make signoff-release13``.

The ECO
=======

``flow/eco/rotation_port.tcl`` runs on release 1.3's routed top (``build/channelizer/final.odb``) and found, by
query:

::

    bit 13: read term _05185_ from _12439_/Y (sg13g2_nand4_1) on _12440_/A1
    bit 14: read term net27128 from load_slew27618/X (sg13g2_buf_1) on _12449_/A1
    decode of STATUS: _01850_ from _09104_/X, 3 loads
    port registers: u_remap_sequencer.rotation_port\[0\]$_DFFE_PP0P_, u_remap_sequencer.rotation_port\[1\]$_DFFE_PP0P_
    nearest clusters to u_core_registers.bus_read_data\[13\]$_DFFE_PP0P_: 15 at 69.2 um
    nearest clusters to u_core_registers.bus_read_data\[14\]$_DFFE_PP0P_: 15 at 97.5 um
    nearest clusters to u_remap_sequencer.rotation_port\[0\]$_DFFE_PP0P_: 03 at 105.7 um, 04 at 198.8 um
    nearest clusters to u_remap_sequencer.rotation_port\[1\]$_DFFE_PP0P_: 03 at 104.7 um, 04 at 207.4 um
    changed nets: 18, of which 10 had wires

Against the specification's mapping (Release 1.4 on the spares):

=====================================  =====================================  =====================================
Item                                   Specification                          Run P7
=====================================  =====================================  =====================================
term of bit 13                         ``_05185_`` (``_12439_``) on           the same
                                       ``_12440_/A1``
term of bit 14                         ``net27128`` from ``load_slew27618``   the same
                                       on ``_12449_/A1``
decode of word 1                       ``_01850_`` (and2 ``_09104_``, three   the same, traced from the read terms
                                       loads)                                 of ``STATUS`` bits 4 and 5
clusters                               15 for both read bits, 03 for bit 13,  the same; distances are 14 to 16 um
                                       04 for bit 14                          shorter, measured to the cluster's box
                                                                              rather than its centre
cells and pins                         the table of "Cells of the change"     ``build/eco/mapping.tsv``: every pin
                                                                              of the table, and nothing else
revision bit 0                         ``code[0]`` from ``g_bit[0].u_lo`` to  the same; ``u_lo`` keeps a net
                                       ``u_hi``                               without load (``_07517_``)
long wires                             2.06 mm and 2.24 mm                    2,223.7 um and 2,558.0 um
=====================================  =====================================  =====================================

The 17 nets with wires among the 18 changed ones (``_07517_`` has one pin) were routed alone in a session in which
every other wire stood as special wiring, on Metal2 to Metal5, with 0 router violations and 0 antenna violations,
and spliced into the edited DEF. The sign-off command's frozen check against release 1.3's routed DEF::

    PASS  frozen       11 of 11 items passed
          ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
          layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17
    PASS  goals        9 of 9 items passed

``[frozen] layers`` lists the layers that the sign-off command holds unchanged (``signoff help logic``: "wires, vias
and fill on them"), so it names the four layers above Metal5 that the ECO's routes must not use, TopMetal2 and
TopVia2 among them. Listing the layers that the routes do use, Metal1 to Metal5 and their vias, makes the check fail
on every changed wire; a development run of the configuration did so before this was understood. The configuration
needs no ``except``.

Long nets and antennas
----------------------

From ``build/eco/reports/antenna_ratios.txt`` (cumulative ratio at the worst gate input, against the limit that the
diffusion on the net gives) and the routed DEF:

=============================  ==========  ======================================  ========  =========  ========
Net                            Length      Layers                                  Ratio     Limit      Diode
=============================  ==========  ======================================  ========  =========  ========
``eco_rotation_port_0``        2,223.7 um  Metal4 1,153 um (the climb between      931.2     68,580     ``spare_15_
                                           lanes 0 and 1), Metal5 1,056 um (north                       diode_0``
                                           band)
``eco_rotation_port_1``        2,558.0 um  Metal5 1,123 um (south band), Metal2    1,139.9   68,580     ``spare_15_
                                           983 um (at x = 2.4 um, west of lane                          diode_1``
                                           0), Metal3 415 um, Metal4 37 um
``code[0]`` of the revision    747.7 um    Metal5 650 um                           549.4     7,854      none
code
``_01850_``                    254.9 um    Metal3, Metal5                          71.2      12,648     none
``net27128``                   232.1 um    Metal5                                  92.8      14,172     none
=============================  ==========  ======================================  ========  =========  ========

The other twelve routed nets are under 280 um with ratios under 200. ``eco_rotation_port_1`` does not climb the
channel between lanes 0 and 1, as the specification's sketch has it, but the strip between the die's west edge and
the core, inside the die and under the LEF's obstructions.

Masks
-----

``make eco-masks`` (``flow/eco/compare_masks.py``) compares release 1.3's top stream with the ECO's layer by layer::

    layer                         gds     mask         cells
    Metal2.drawing               10/0      422         46/67  changed, may change
    Via1.drawing                 19/0       40           0/0  changed, may change
    Via2.drawing                 29/0      132           0/0  changed, may change
    Metal3.drawing               30/0      226         48/60  changed, may change
    Via3.drawing                 49/0       37           0/0  changed, may change
    Metal4.drawing               50/0      142         15/42  changed, may change
    Via4.drawing                 66/0       48           0/0  changed, may change
    Metal5.drawing               67/0       93         15/37  changed, may change
    changed layers: Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0
    pass build/eco/final.gds against build/channelizer/final.gds: 38 layers, 8 changed, 99 s, every other layer equal

The mask column counts the shapes of the XOR of the two streams on that layer; the cells column the via cells placed
only in one stream or only in the other. Activ, GatPoly, Cont, pSD, NWell, Metal1 and all pin, text and boundary
layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 are equal.

Tests
=====

The patched bench passes on the patched RTL and in the sign-off command's gate simulation of the synthesized and the
final netlists, from three seeds and from ones, in all 12 runs, the handover run (``test=remap``) included. Three
runs carry the new sequences (``+then=``): ``core_reset,then=rotation_reset``, ``apb_reset,then=rotation`` and
``reset_in_flight,then=rotation_stop``. ``make eco-rotation-check`` reads ``STATUS`` with its access in the
rotation's decision cycle and in the cycle after::

    move from port 0: access in the decision cycle, STATUS bits 14:13 read 0, port 0 before the decision
    move from port 1: access in the cycle after the decision, STATUS bits 14:13 read 2, port 1 before the decision
    move from port 2: access in the decision cycle, STATUS bits 14:13 read 2, port 2 before the decision
    move from port 0 again: access in the cycle after the decision, STATUS bits 14:13 read 1, port 0 before the decision
    held on port 1: access in the decision cycle, STATUS bits 14:13 read 1, port 1 before the decision
    held on port 1, a later decision: access in the cycle after the decision, STATUS bits 14:13 read 1, port 1 before the decision

Release 1.3's bench, unchanged, on the ECO's final netlist (``make eco-old-bench``) failed in all 12 runs, in 18
checks, each an ``ID`` read that gives 0x43484E03 where it expects 0x43484E02 (every run reads ``ID`` at its start;
``apb_reset`` and ``registers`` read it again, ``registers`` at byte offset 3, after a write and between core
reads, and ``reset_in_flight`` after its reset). No ``STATUS`` check failed: release 1.3's bench compares
``STATUS`` under masks that leave out bits 14:13. ``eco/release13_bench_causes.toml`` lists the two causes, and the
check passes with 0 faults.

The 18 failing checks, each with the run that failed it (``build/eco/release13_bench``); the first cause covers all but
the sixth and the fifteenth, the ``ID`` reads whose value is printed with the transfer's error and waits, which the
second cause covers::

    +test=workload ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=remap ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=link_reset ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=core_reset ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=apb_reset ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=apb_reset apb reset: first ID read gives 43484e03, error 0, after 2 waits
    +test=link_stop ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=wander_drop ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=coef_errors ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=dead_link ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=damaged_frame ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=reset_in_flight ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=reset_in_flight reset in flight: ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=registers ID read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=registers ID read gives 43484e03, error 0, 0 waits
    +test=registers ID at byte offset 3 read of 003 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=registers ID after a write read of 000 gives 43484e03, expected 43484e02 under mask ffffffff
    +test=registers ID between core reads read of 000 gives 43484e03, expected 43484e02 under mask ffffffff

Equivalence: the sign-off command's ``equiv`` (final netlist against ``build/eco/synth.v``: 136 outputs, 4,569
registers, 606 macro inputs) and ``rtl`` (against the patched RTL, with 64 random runs of 20,000 cycles) passed.

Mutants and coverage of the patched RTL (run M7, in the ECO's sign-off run): 30 of 30 overall, 16 of 20 in control
logic, by the design's own bench; lines 100% (795), branches 99.39% (324 of 326). No mutant of the draw fell on
``STATUS`` bits 14:13 or the sequencer's new output. The four control survivors are release 1.3's (91, 95, 102 and
104) with run P6's answers. The lane's run gave 28 of 30 and 18 of 20, lines 100% and branches 98.75%, with
survivors 15, 21, 94 and 103, as in run P6.

Run F1: in a scratch copy of the patched RTL, ``STATUS`` bits 14:13 were taken from a register one cycle behind
``rotation_port`` (reset by ``rst_n``). The ECO configuration's bench group passed on it (19 of 19 items), and ``make
eco-rotation-check`` failed it (the reads in the cycle after the decision gave the old port). The main bench
accepts either port within a window around each move, because the request's synchronizer leaves the access cycle
unknown at the ports; only the own bench places the access. The copy is not kept.

Layout and timing
=================

=======================================  ==========================  ==========================
Figure                                   Release 1.4 (P7)            Release 1.3 (P6)
=======================================  ==========================  ==========================
cells added, removed, moved, resized     0, 0, 0, 0                  --
nets rerouted                            17 (at most 50)             --
lane setup / hold, sign-off              +0.747 / +0.128 ns          +0.747 / +0.128 ns
top setup / hold, sign-off               +0.453 / +0.121 ns          +0.453 / +0.121 ns
flat func slow setup / hold              +0.442 / +0.390 ns          +0.442 / +0.390 ns
flat func fast setup / hold              +0.905 / +0.127 ns          +0.905 / +0.127 ns
flat shift setup, at least               +9.613 ns                   +9.615 ns
flat shift hold, at least                +0.028 ns (APB outputs)     +0.028 ns (APB outputs)
TNS, every mode and corner               0                           0
clock gating checks setup / hold         +1.452 / +0.411 ns          +1.452 / +0.411 ns
core skew / insertion, slow              0.609 / 3.998 ns            0.555 / 3.929 ns
core skew / insertion, fast              0.288 / 1.797 ns            0.259 / 1.742 ns
lane skew, slow / fast                   0.193 / 0.083 ns            0.193 / 0.083 ns
rx and APB skew / insertion, at most     0.194 / 1.414 ns            0.194 / 1.406 ns
Gray spread, slow / fast                 0.021 / 0.014 ns            0.021 / 0.014 ns
IR drop, top / lane                      0.178% / 0.023%             0.178% / 0.023%
slew, capacitance, fanout                0 pins over, both modes,    0 pins over
                                         three corners
lane power                               45.8 mW                     45.8 mW
block power                              227.0 mW                    226.9 mW
spare cells' power, block                0.8 mW (0.4%)               0.8 mW (0.4%)
top cells, synthesis / placed            11,887 / 19,120             11,887 / 19,120
DRC, LVS, antennas, router violations    clean, 0                    clean, 0
=======================================  ==========================  ==========================

Power is 226.97 mW against 226.95 mW in run P6, on the workload at the typical corner.

The gate that revision bit 0 feeds, ``_12220_`` (nand2, pin ``B``), hangs on the tiehi's output by 747.7 um of wire
(0.138 pF); a tie cell has no timing arc, so the sign-off command times no slew there, and its capacitance and
fanout checks passed with the rest (fanout 1).

The core clock's skew and insertion rose by 54 ps and 69 ps at the slow corner. ``eco_rotation_port_0`` climbs the
channel between lanes 0 and 1 on Metal4 on the track next to ``clknet_0_clock_top0_tree_net``, the root net of the
tree of the top's registers over and under lane 0, for 694 um, and on the track after that for another 220 um; the
sign-off extraction at the slow corner gives that net 0.171 pF, against 0.093 pF on release 1.3's layout (run R3).
The latest sink, ``u_output_switch.capture_q[1]``, is on that tree. Run R3's flat check on release 1.3 gives run P6's
0.555 ns and 3.929 ns again. Both figures remain within the requirements (0.7 ns, 5.1 ns), and no setup or hold
figure of the top moved by more than 2 ps.

New paths
---------

From the sequencer's port registers to the read data registers, on the sign-off run's extraction
(``make eco-new-paths``):

================================================  =========  =========  =========  =========  ==============
Path                                              Setup      Hold       Setup      Hold       Estimate
                                                  slow       slow       fast       fast       (setup, slow)
================================================  =========  =========  =========  =========  ==============
``rotation_port[0]`` to ``bus_read_data[13]``     +4.070 ns  +1.995 ns  +5.866 ns  +0.747 ns  +4.45 ns
``rotation_port[1]`` to ``bus_read_data[14]``     +4.245 ns  +1.915 ns  +5.939 ns  +0.706 ns  +4.24 ns
================================================  =========  =========  =========  =========  ==============

Bit 13 keeps 0.38 ns less than estimated: its routed wire loads ``spare_03_buf`` with 0.477 pF against the estimate's
0.258 pF, so the buffer takes 0.625 ns against 0.53 ns, the wire 0.376 ns against 0.14 ns, and the far-end edge at
the a21oi is 1.005 ns against 0.50 ns. The net is 8% longer than sketched and runs beside the clock root net above.
Bit 14's wire is 0.408 pF against the estimate's 0.274 pF, and its slack meets the estimate.

Spare cells
===========

``make eco-spares`` on the ECO's routed DEF:

::

    CHECK spares_used: ok, 9 spare cells used: spare_03_buf, spare_04_buf, spare_15_a21oi, spare_15_diode_0, spare_15_diode_1, spare_15_inv_0, spare_15_inv_1, spare_15_nand2_0, spare_15_nand2_1; expected 9
    FIGURE clusters: 30, whole 27, used 03, 04, 15
    FIGURE spares left: 411 gates, flops and diodes
    CHECK tie_fanout: ok, 818 tie cells, at most 8 pins each, limit 8
    FIGURE reach: 867 of 18580 logic cells lie beyond 250 um of one of 27 whole clusters, the farthest rebuffer26115 at 505.0 um
    lane: FIGURE clusters: 20, whole 20; 280 left; 494 tie cells; 0 of 23526 logic cells beyond 250 um, the farthest _16366_ at 203.3 um

Left at the top: 58 nand2, 60 nor2, 58 inv_2, 29 a21oi, 30 o21ai, 30 mux2, 30 xor2, 28 buf_4, 30 flops and 58
diodes. The 867 cells beyond 250 um of a whole cluster equal the specification's estimate. The floorplan checks of
release 1.3 ran on the ECO's layout at the stage after the trees; all passed but ``spare_wiring``, which lists the
used spares' pins alone, and the counts and the reach are given above as figures (finding S3 of the spare cells
review).

.. image:: channelizer_eco.png
   :alt: routed top with the used spares and revision cells in orange, the changed nets in purple, unused spares in red

The picture (``make eco-picture``) marks the 11 used spare and revision cells in orange, the wires of the 18 changed
nets (7,022 um) in purple and the 531 unused spare cells in red.

Extra and density rules (runs D3 and D4)
========================================

Run D4, ``make eco-drc-density`` (1,842 s): the stream matches the database, every rule of the main deck passes, and
12 density rules fail, as on release 1.1's top in run D2, for want of fill:

=================  ===========================================================  ===================
Rule               What                                                         Run D4
=================  ===========================================================  ===================
AFil.g             global Activ density at least 35%                            33.40%
M1.j to M5.j       global Metal1 to Metal5 density at least 35%                 26.63%, 10.58%,
                                                                                14.57%, 11.92%,
                                                                                18.16%
TM1.c, TM2.c       global TopMetal1 and TopMetal2 density at least 25%          17.52%, 21.13%
M2Fil.h to         Metal2 to Metal5 with filler at least 25% in each 800 x      22 windows each
M5Fil.h            800 um window
=================  ===========================================================  ===================

The run reads the lanes and the SRAM as black boxes, not checked inside. Chip integration must add Activ and metal
fill on Metal1 to TopMetal2 over the block and run the density rules on the filled chip.

Run D3, ``make eco-drc-extra``, ran the main deck with the kit's extra rules (862 rules) on the ECO's stream, on a
copy of the ECO's configuration with the rules switched on, beside run P7's own runs, and passed in 3,415 s::

    PASS  drc          3 of 3 items passed, 3415 s
          gds/wires: 0 shapes of the database are missing from the GDS
          gds/cells: 0 cells differ between the GDS and the database
          deck: ran 862 KLayout rules

The lanes and the SRAM are black boxes in this run; the lane's own sign-off run in run P7 ran the same 862 rules on
the lane's stream and passed.

Release 1.3 and the lane's hand-off (runs R3 and R4)
====================================================

Run R3 is ``make -k signoff`` on a clean clone of commit ``9d4e8a3``, release 1.3's, with ``build/`` empty (4,084 s,
beside run P7), then ``make handoff`` (78 s). It rebuilt release 1.3 from its commit: SIGNOFF PASS for the lane (30
passed) and the top (31 passed), every project check passing, the same routed DEFs as runs P6 and P7 (lane
``caae363a``, top ``a211c4e5``) and the same flat figures as run P6 (func slow setup +0.442 ns, fast hold +0.127 ns,
core skew 0.555 ns and 0.259 ns). Its hand-off against run P7's, file by file:

=================================================  ===================================================================
Lane files                                         Release 1.3 (R3) against release 1.4 (P7)
=================================================  ===================================================================
``lane.gds``, ``lane.lef``, ``lane.v``,            equal by sha256 (``lane.gds`` ``fed1ab29``, ``lane.v``
``lane_slow.lib``, ``_typ``, ``_fast``, the six    ``9246914a``, ``lane.lef`` ``eaa433f1``), 14 files
``lane.MODE.CORNER.sdc``,
``lane_clock_arrivals.txt``,
``lane_pin_order.csv``
``lane_maxrc_slow.spef``, ``_nominal_typ``,        equal but for the ``*DATE`` line of the header, the time at which
``_minrc_fast``                                    each run extracted
=================================================  ===================================================================

Run R4 is release 1.3's whole sign-off from commit ``8391fe4``, in run P7's clone after it: ``make -k
signoff-channelizer own-checks`` (1,937 s) beside run P7's sign-off of the same lane, which is what ``make -k
signoff-release13`` runs. SIGNOFF PASS for release 1.3's top (31 passed) and every own check of release 1.3 passed,
release 1.3's bench on its routed netlists among them (12 runs, 0 failing checks), so release 1.3 is still built and
signed off from main.

Of the top's 17 files, ``channelizer_pin_order.csv`` is equal by sha256. ``channelizer.lef`` holds the same lines in
another order (the ECO's database lists the supply pins first), and ``make eco-pins-check`` finds its outline and
285 pins equal to release 1.3's. The stream, netlist, extractions, views, constraints and clock arrivals are new;
the reference registers' arrivals in ``channelizer_clock_arrivals.txt`` move by up to 17 ps (Layout and timing).

Hand-off
========

``make handoff-eco`` wrote 34 files and ``manifest.txt``. ``make -k handoff-check-eco`` gave every port of both
levels the same worst setup and hold slack under the hand-off constraints as under the committed ones, 0.0000 ns
apart, in both modes at the three corners (118 lane ports, 283 top ports). The read-back of the views by port group
(``build/handoff/check/readback_comparison.txt``) gave, in func mode, the top's stream outputs 87 to 188 ps and its APB
outputs 53 to 124 ps less setup slack on the views than flat, and its inputs within 24 ps, the pattern that the
integration notes explain (Accuracy of the views).

What failed on the way
======================

Development runs of the ECO configuration on the development build, before run P7, failed three times:

- ``frozen``, with ``layers`` listing Metal1 to Metal5 and their vias, the layers that the ECO routes on: the check
  holds the listed layers, so every changed wire failed it. The configuration now lists the four layers above Metal5.
- ``power`` and ``ir``, because the configuration still named release 1.3's bench, whose ``ID`` checks stop the
  workload run on the ECO's netlist; the configuration now takes the patched bench from ``build/eco/src``.
- ``goals``, in a run limited to some groups, because the bench's figure was not measured; the whole run measures it.

Two faults of the scripts were found on the development build and fixed before run P7: the include of
``flow/eco/eco.mk`` had to move to the end of the ``Makefile``, after the variables that it reads, and the ECO
script's lookups had to allow for the layout database's escaped names (``rotation_port\[0\]``).

Noticed and left alone
======================

- The ECO's bit-13 wire lies beside the root of a top clock tree for 0.9 mm (Layout and timing, above). A later
  ECO's routing session could keep new wires a track away from clock nets.
- ``eco_rotation_port_1`` runs in the strip between the die's west edge and the core.
- The main bench accepts the old or the new port within a window around each move (run F1); only
  ``tb/rotation_port_tb.sv`` places the access cycle.
- The four control survivors of release 1.3 stand in release 1.4 with their answers.
- The flat shift hold is smallest on the APB read data outputs (+0.028 ns at the fast corner), as in release 1.3.
- The lane's core skew is 0.193 ns against its 0.2 ns share, as in release 1.3.
- The equivalence tool's own check was not run on the ECO's top; the sign-off command's ``equiv`` and ``rtl`` were.
