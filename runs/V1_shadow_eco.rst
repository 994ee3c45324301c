==================================================
V1 to V3: the shadow diagnostics ECO (release 1.2)
==================================================

Release 1.2 adds ``CTRL.hold`` and ``SHADOW_FRAMES`` and reads ``ID`` 0x43484E02, as an ECO on release 1.1's routed
top (commit ``3e4269e``, run P3). The patch of the RTL and testbench is ``eco/rtl.patch`` and ``eco/tb.patch``, which
make applies to a copy under ``build/eco/src``. The copy is synthesized with release 1.1's ``tools/synth.tcl``
(11,894 cells at the top against 11,668), and ``flow/eco/shadow.tcl`` works on release 1.1's ``final.odb``. These
runs were made on a build whose lane and release 1.1 top are run P3's.

Nothing under ``rtl/``, ``tb/``, ``constraints/`` or the existing flow scripts changed. ``git diff --stat 3e4269e``
over those folders lists added files only::

    flow/eco/cones.py           | 196 +++++++++++++
    flow/eco/eco.mk             | 201 +++++++++++++
    flow/eco/lef_pins.py        |  47 +++
    flow/eco/old_bench_check.py |  88 ++++++
    flow/eco/picture.py         | 101 +++++++
    flow/eco/placed_def.py      |  65 +++++
    flow/eco/shadow.tcl         | 692 ++++++++++++++++++++++++++++++++++++++++++++
    flow/lib/cell_classes.py    | 161 +++++++++++

The ECO
=======

``flow/eco/cones.py`` copies the fan-in cones of the 35 new registers (``SHADOW_FRAMES``, ``CTRL.hold``, the
sequencer's frame activity flag and frame event) from the patched netlist, leaving out its buffers, and lists the
neighbouring core flops of release 1.1's chains. The ECO script adds those registers and 202 cone cells, and at each
changed register keeps the old cone and adds the difference at its D pin: one AND-OR term a bit of the core read data
(33), the refusal of word 12, the gate of the mismatch event while the frame count is full, the ID bits and the
forwarding of 0x130 on the APB side, and a hold multiplexer on the sequencer's state, rotation port and lane ports
(89 cells in all). Release 1.1 has no spare cells, so the ECO changes base layers as well as metal.

The new cells alone are placed, every old cell locked (``LOCKED`` around the legalizer, status restored after). Each
new register takes the nearest ungated leaf of the core tree with fewer than eight sinks and a latency close to its
neighbour's: the script traces every leaf to the ``core_clk`` port and skips any behind a clock gate. 349 leaves had
room, so no leaf buffer was added. The new flops are stitched into the top's four core-domain chains, each on the
chain that is shortest at that point, between two neighbouring core flops that are not synchronizer stages. The new
paths are repaired with old cells and untouched nets held by dont_touch, and only the changed nets are routed again.

=======================  ===============================================================================
Chain                    New flops, between
=======================  ===============================================================================
``scan_in[0]``: 1,143    9, ``lane_coef_data[31]`` and ``[35]``, 150 um from them
``scan_in[1]``: 1,142    8, ``read_address[1]`` and ``[5]``, 901 um
``scan_in[2]``: 1,142    8, ``u_deskew.line_q[27]`` and ``[52]``, 1,894 um
``scan_in[3]``: 1,142    10, ``u_deskew.line_q[392]`` and ``[384]``, 2,867 um
=======================  ===============================================================================

The chains of the core domain run side by side along the die, so three of the four joins are long scan wires; they
carry shift data only.

Clock leaves (``build/eco/reports/eco_clock_leaves.txt``, register, leaf, leaf latency and target in ns, sinks)::

    u_core_registers.ctrl_hold clknet_leaf_18_clock_top0_tree_net 4.119 4.122 6
    u_core_registers.shadow_frames[0] clknet_leaf_18_clock_top0_tree_net 4.119 4.122 7
    u_core_registers.shadow_frames[10] clknet_leaf_18_clock_top0_tree_net 4.119 4.122 8

The 35 registers sit on 21 leaves of the ``clock_top0`` tree, none below a gate.

The ECO's cells on the routed top (``make eco-picture``, red; release 1.1's cells grey, lanes and SRAM outlined):
the counter block beside the register file in the north band, the sequencer's share in the south band.

.. image:: channelizer_eco_cells.png
   :alt: routed top with the ECO's added cells in red

What failed on the way
======================

The first placement put every new cell at the centroid of what it connects to. The counter's carry chain spread over
300 um, the legalizer moved 231 cells up to 765 um, and the ECO's repair left -0.49 ns on
``shadow_frames[30]/D`` with 525 cells added, over the 500 target. The script now places each module's new registers
as a block in the nearest free room that the fill shows (about 435, 1065 um for the register file, beside its region),
and the cones settle among them: -0.49 became +0.16 to +0.39 ns in the flow's timing and the count fell to 426. The
first try of that window ran above the die (GRT-0076 on a pin at y 1147 um); the window is now held inside the core.

Run V1 was the first whole sign-off of the ECO's top (``make``'s ECO then ``signoff run
signoff/channelizer_eco.toml``; 25 checks passed in 20 minutes). It failed:

- slack: ``setup/func/slow_1p08V_125C: -0.001293 ns, u_core_registers.shadow_frames[5]/Q to
  u_core_registers.shadow_frames[30]/D``, the counter's carry chain of about twenty stages, with a 0.50 ns slew into the D pin.
  The new paths are now repaired with twice the top's setup margin (0.4 ns).
- electrical: ``1 ports meet logic with no buffer or pad between: apb_paddr[3]``. That port's cell is a hold delay
  cell of release 1.1's repair, not a buffer, so the script had tapped the port net itself. It now takes the signal
  behind a port buffer or delay cell and stops if a port has neither.
- bench, coverage, mutants, gatesim: the testbench patch had not landed; ``registers`` failed on 0x130 only.
- record: no row for ``channelizer_eco`` yet.

Run V2 (``--only slack,electrical,frozen,goals`` on the mended layout) passed: setup +0.197 ns, hold +0.138 ns, every
port buffered. Run V3 was the whole sign-off with the testbench patch and ``--record``: SIGNOFF PASS, 31 passed, in
25 minutes.

The floorplan check of the placed top (``make eco-check-place``) first read the routed DEF and counted fill in the
south band (92.2%); it now reads that DEF without fill and wires (``flow/eco/placed_def.py``), 16.1%.

Figures
=======

=================================  ============================  ============================
Figure                             Release 1.1 (run P3)          ECO (run V3)
=================================  ============================  ============================
cells added, removed, moved        --                            426, 0, 0 (target 500, -, 0)
cells resized                      --                            0
nets rerouted                      --                            753 (target 1,000)
top cells at synthesis             11,668                        11,894
top setup, hold (sign-off)         +0.363, +0.142 ns             +0.197, +0.138 ns
block power, typical               224.9 mW                      225.3 mW
top wire length                    2.116 m                       2.206 m
SIGNOFF                            PASS (31)                     PASS (31)
=================================  ============================  ============================

The patch's own count is 326 cells: 35 registers, 202 cone cells and 89 difference cells. Repair then added 111
(64 rebuffering, 22 fanout, 20 slew, 3 capacitance and 2 other buffers) and took 11 cone cells out, for the 426 that
sign-off's ``[frozen]`` check counts. ``[frozen]`` kept ports, pins, pin order, outline, placement and the clock tree,
with the 35 new registers as the clock tree's named exceptions::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 35 changes

Release 1.1's bench run unchanged on the ECO's netlist fails 20 checks in its 12 runs, each traced to a register
change by ``flow/eco/old_bench_check.py`` (``make eco-old-bench``): 17 read ``ID`` as 0x43484E02, ``registers``
reads 0x130 without a refusal, and its write of all ones to ``CTRL`` now sets ``hold`` (0x00000005). The check was
seen to fail on a copy of the logs with one foreign check added.

Not checked or not met
======================

the equivalence checker gave no answer on the ECO's top against the patched RTL in any way tried (``tools/README.rst``), nor on the
patched top's synthesized netlist; it stands in ``signoff/pending``. The sign-off command's equiv (final netlist
against ``files.synth``) and rtl (against the patched RTL, 183 of 14,449 points on random cycles) checks pass.
