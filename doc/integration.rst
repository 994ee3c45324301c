=================
Integration notes
=================

The channelizer sits between the converter-interface block along its north edge and the subchannel router along its
south edge. The processor carries two of them, one per polarization. Ports and registers are in
``doc/interface.rst``. This note covers what the level above needs to place, connect, power and time the block.
Figures name the run in ``runs/`` that made them; run P13 signs off and hands off the top as mended after release
1.6 (Release 1.6, below), run P11 is the release run of release 1.6, run P9 that of release
1.5, run P7 that of release 1.4, run P6 that of release 1.3, run P4 that of release 1.2, run P3 that of release 1.1, and run P2 that of release
1.0. Release 1.3 is a new
layout of both levels with release 1.2's function, outlines, pins, pin order and macro placement, and adds spare
cells and a revision code (Spare cells and revision code, below). Release 1.4 is a metal-only revision of release
1.3's top, made on its spares: it changes Metal2 to Metal5 and Via1 to Via4 of the top, and no other mask of either
level (Release 1.4, below). Release 1.5 is a new layout of both levels with release 1.4's function, outlines, pins,
pin order, macro places, spares and revision code, a drop-in replacement for release 1.4 (Release 1.5, below).
Release 1.6 is a new layout of both levels signed off at 150 MHz and at 137.5 MHz, a drop-in replacement for
release 1.5 at 137.5 MHz (Release 1.6, below).

Outline and pins
================

The block is a strip of 4,574.88 x 1,134.00 um (5.188 mm2, aspect ratio 4.03), with four lane partitions of
1,127.04 x 903.42 um in one row between a north and a south band. Signal pins are on Metal4 along the north and south
edges and on Metal3 along the west edge. The east edge has no pins.

=======================================  =====  =====  ===================================================
Pins                                     Edge   Layer  Position
=======================================  =====  =====  ===================================================
``rxP_clk``, ``beamP_*``                 north  M4     centred over lane ``P``: 565.92, 1,712.64 and 2,859.36
                                                       um from the west edge for ``P`` = 0, 1, 2
``chanP_*``                              south  M4     centred under lane ``P``, at the same offsets
``core_clk``, ``rst_n``, ``apb_*``       west   M3     within the north band
``test_mode``, ``scan_en``, ``scan_*``   west   M3     within the south band
=======================================  =====  =====  ===================================================

The beam pins stand where this block takes the converter-interface block's ports to be. The pin-order file
(``channelizer_pin_order.csv`` in the hand-off) is the agreement with that neighbour: one row a pin, with its edge,
its offset from the west or south end of that edge, and its layer. The floorplan check
(``flow/channelizer/check_floorplan.tcl``) holds each group over its lane.

Keep-outs
---------

The block's abstract closes every signal layer up to TopMetal1 over the whole die, so the level above routes nothing
across it. Inside, each lane's abstract closes Metal1 to TopMetal1 over the lane, and the top's own signals use the
bands and the 19.68 um channels between the lanes. TopMetal2 carries power alone.

Power
=====

The supplies are ``VDD`` (1.2 V) and ``VSS``. Each is brought out as 30 straps on TopMetal2, 4.0 um wide and
37.8 um apart, which run the whole width of the block from x = 3.84 um to 4,571.04 um; they are the block's supply
pins. TopMetal2 is the kit's top layer and the abstract closes the layers below it, so the level above joins the
straps at their west and east ends with its own TopMetal2, or lands its supply on them from the straps' length.
Inside, TopMetal1 straps every 20 rows take the bands' rails up, and cross the lanes' TopMetal1 supply pins. The
coefficient SRAM has a Metal5 grid of its own joined to TopMetal1.

The static IR-drop limit of 3% per rail is shared out between the levels, because their drops add:

===========  ======  ==========================================  ==========================================
Level        Share   Drop, run P13, 137.5 and 150 MHz            Fed at
===========  ======  ==========================================  ==========================================
lane         2%      VDD 0.027% and 0.029%, VSS 0.026% and       its 52 TopMetal1 pin shapes per rail
                     0.028%
top          1%      VDD 0.162% and 0.176%, VSS 0.173% and       the 30 TopMetal2 straps per rail
                     0.187%
chip         0%      the rest is not budgeted here               the level above
===========  ======  ==========================================  ==========================================

No bump map is given, so each level is fed over all of its supply pins (``[power]`` sources are not set). The level
above must keep its own drop up to these straps out of the 3%.

Power on the workload run (``test=workload``, func, typical corner, activity from the bench without cell delays, so
glitch power is left out) was 46.3 mW for a lane alone and 228.0 mW for the whole block at 137.5 MHz, of which the four
lanes take 185.0 mW, the top's coefficient SRAM 2.6 mW and the spare cells of both levels 0.8 mW, mostly the spare
flops' clock pins, and 50.1 and 246.9 mW at 150 MHz (run P13; release 1.6 gave 226.9 and 245.7 mW in run P11, release 1.5 gave 227.6 mW in run P9, release 1.4 gave 227.0 mW in run P7, release 1.3 226.9 mW in run P6, release 1.2 225.3 mW in run P4, release 1.1
224.9 mW in run P3 and release 1.0 279.0 mW in run P2), the clock gates having cut the clock pins' power of the
registers that load on a condition.

Clocks and resets
=================

``core_clk`` (150 MHz or 137.5 MHz, by the grade) is the reference clock of the block. ``rx0_clk`` to ``rx2_clk`` (at
half of it) are recovered
per link and are asynchronous to the core clock and to each other. ``apb_pclk`` (25 MHz) is asynchronous too. In
scan shift ``test_mode`` selects ``core_clk`` for every domain.

The core clock reaches the registers through a trunk of placed buffers from the west pin to a balanced split, with
one branch into each lane and a tap beside it for the top's registers over and under that lane. The rx and APB clocks
each have a tree of their own behind their clock mux. Latency from the pin to the registers, flat, on the sign-off
extraction (run P13), is the same at both grades. The lanes' clock gates, their drivers and leaf buffers count in the
core clock's latency, and its skew counts the SRAMs' clock pins, which lead the registers' mean arrival by 0.133 to
0.224 ns at the slow corner (0.622 and 0.265 ns without them):

===========================  ==========================  ==========================  ==========================
Clock (ns)                   slow, max RC: mean (max)    fast, min RC: mean (max)    skew slow / fast
===========================  ==========================  ==========================  ==========================
``core_clk``                 3.500 (3.930)               1.563 (1.728)               0.678 / 0.274
``rx0_clk``                  1.217 (1.328)               0.495 (0.535)               0.170 / 0.065
``rx1_clk``                  1.298 (1.387)               0.518 (0.554)               0.149 / 0.057
``rx2_clk``                  1.178 (1.267)               0.496 (0.531)               0.111 / 0.043
``apb_pclk``                 1.102 (1.173)               0.464 (0.490)               0.045 / 0.016
===========================  ==========================  ==========================  ==========================

Release 1.4 gave a core clock skew of 0.609 and 0.288 ns and a latest arrival of 3.998 and 1.797 ns (run P7), where
one of the ECO's wires ran for 0.9 mm beside the root net of the tree that clocks the top's registers over and under
lane 0; release 1.3 gave 0.555 and 0.259 ns (run P6). Release 1.5 routes the core clock's trunk and root nets at
twice the spacing, and gave 0.514 and 0.226 ns (run P9), and release 1.6 gave 0.494 and 0.221 ns (run P11).

The timing views carry these latencies, so the level above balances its own clocks against the views rather than
against the pins.

Every reset is asserted asynchronously and released through a two-stage synchronizer in each domain it reaches. Both
pins may be asserted at any time. No port accepts a transfer while the logic behind it is in reset.

===================  ========================================================  ==========================================
Reset                What it resets                                            Seen at the ports
===================  ========================================================  ==========================================
``rst_n``            the core domain, every rx domain, every lane, the core     streams go invalid; beam samples are
                     side of the APB crossing                                   discarded; a core register access
                                                                                completes with ``apb_pslverr``
``apb_presetn``      the APB domain alone, ``RESET_CTRL`` included              ``apb_pready`` is held low
core soft reset      as ``rst_n``, by ``RESET_CTRL`` bit 0                      as for ``rst_n``
link soft reset P    elastic buffer ``P``, both sides, by ``RESET_CTRL`` bit    port ``P``'s samples are discarded; the
                     ``P + 1``                                                  port is readmitted at a frame marker
===================  ========================================================  ==========================================

The coefficient SRAM keeps its contents through every reset, so a reset needs no reload. The registers that drive it
are cleared in step with ``core_clk``, at the third ``core_clk`` edge after the core reset asserts, so that a reset
changes its inputs only at clock edges (specification, Resets).

Scan
====

There are eight chains. Chains 0 to 3 hold the top's own registers and chains 4 to 7 run through lanes 0 to 3, each
through both of its lane's chains. A chain changes clock domain only through a lockup latch (``sg13g2_dllrq_1``, open
while its clock is low), and never ends on a synchronizer's first stage.

=======  ================================  ==================================  ============================
Chain    Ports                             Cells, run P12                      Lockup latches
=======  ================================  ==================================  ============================
0        ``scan_in[0]``, ``scan_out[0]``   1,144 flops: APB, rx0, core         2 (APB to rx0, rx0 to core)
1        ``scan_in[1]``, ``scan_out[1]``   1,144 flops: rx1, core              1
2        ``scan_in[2]``, ``scan_out[2]``   1,144 flops: rx2, core              1
3        ``scan_in[3]``, ``scan_out[3]``   1,141 flops: core                   0
4 to 7   ``scan_in[4..7]``,                3,505 flops each, through both      0
         ``scan_out[4..7]``                chains of lane 0 to 3 (1,753 and
                                           1,752 flops)
=======  ================================  ==================================  ============================

Shift set-up: hold ``test_mode`` at 1 (every domain then runs on ``core_clk``, the reset synchronizers are bypassed
and the SRAMs are disabled), hold ``rst_n`` and ``apb_presetn`` high, set ``scan_en`` to 1, and shift at up to 25 MHz
(the shift mode is signed off at a 40 ns period). Capture cycles, with ``scan_en`` at 0 and ``test_mode`` at 1, are
not a signed-off mode of this block. The soft resets are scan cells, so in ``test_mode`` they reset nothing.

The block has 356 clock gates (``sg13g2_slgcp_1``, 76 in each lane and 52 at the top, which the layout copies to 70)
and ``scan_en`` is the test enable of every one of them. With ``scan_en`` at 1 every gate passes the clock, so every
register shifts. With ``scan_en`` at 0, in capture cycles as in mission mode, a gated register is clocked only when
its functional enable is 1. No gate latch lies on a chain.
``make channelizer-scan-check`` traces every chain of the routed netlists, shifts a pattern through it in simulation
and holds the lengths to the scan target (run P12). Release 1.5's chains hold the same flops as release 1.3's and
1.4's but run in a new order, leaf by leaf over the clock trees (95% of a lane's hops and 97% of the top's on one
leaf or a neighbouring one), so test patterns made for an earlier release must be made again; release 1.2 had 1,143,
1,142, 1,142 and 1,142 at the top, releases 1.3 to 1.6 1,143, 1,143, 1,143 and 1,140. The top's reset mends after
release 1.6 add four flops, one on each of the top's own chains, and the new layout orders its chains anew, so test
patterns must be made again for it too. The spare flops are on no
chain. Each of chains 0 to 3 crosses the lane row between the bands, and its longest hop is such a crossing (962 to
1,156 um in release 1.5, 919 to 937 um in release 1.3, the lane row being 903 um high); release 1.2's ECO had joined
its new flops to chains 1 to 3 with hops of 0.9 to 2.9 mm.

Constraints
===========

=======================================  =====  ==================================================
File                                     Mode   Use
=======================================  =====  ==================================================
``constraints/channelizer.func.sdc``     func   ``test_mode`` and ``scan_en`` at 0, the grade's
                                                periods from ``CORE_PERIOD``, ``CORE_UNCERTAINTY``,
                                                ``RX_PERIOD`` and ``RX_UNCERTAINTY``
``constraints/channelizer.shift.sdc``    shift  ``test_mode`` and ``scan_en`` at 1, every clock from
                                                ``core_clk`` at 40 ns
=======================================  =====  ==================================================

Port budgets count from the mean clock arrival at the block's port registers. Beam inputs are also timed against the
edge at their rx clock pin. The driver of every input is taken as ``sg13g2_buf_4`` and the load of every output as
20 fF.

The committed constraints take the reference of each port budget from an SDC procedure of the sign-off tools
(``at_mean_arrival``), which the level above does not have. The hand-off constraints are the committed ones with every
such call replaced by the clock and the register nearest that clock's mean arrival (``-reference_pin``), as the procedure
resolved them on the routed level with the sign-off extraction of the corner. The reference register can differ by
corner, so there is one file for each mode and corner (``LEVEL.MODE.CORNER.sdc``). Timed flat on the routed netlists
and the sign-off extractions, they give every port the same worst setup and hold slack as the committed constraints
(``make handoff-check``; 0.0 ps apart on every port, in both modes at the three corners, in run P3). They are valid
only with the delivered netlists and extractions of both levels: the top's ``core_clk`` reference register lies inside
a lane.

A timing view has no pin inside the block. On the views a budget that counts from a reference register therefore
counts from the clock pin, moved by that register's arrival in ``LEVEL_clock_arrivals.txt``: the late arrival for an
input's -max and an output's -min check, the early one for the others. Clocks must be propagated for the views'
latency to count. The Gray pointer bounds and the shift-mode synchronizer exception name cells inside the block and
do not apply to the views.

Views
=====

``make handoff`` gathers the hand-off of both levels in ``build/handoff`` and lists every file with its size and
sha256 in ``manifest.txt``. It needs the sign-off runs of both levels on the current layouts (``make -k signoff``)
and stops with a message when an extraction is missing or older than its layout. In the table ``LEVEL`` is
``channelizer`` or ``lane``.

===============================================  ===================================================================
File                                             Contents
===============================================  ===================================================================
``LEVEL.gds``                                    the routed level with fill, cells and SRAMs, and at the top the
                                                 lanes, merged in
``LEVEL.lef``                                    abstract, with the signal layers closed over the die
``LEVEL_slow.lib``, ``_typ``, ``_fast``          timing views at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C,
                                                 written at 137.5 MHz
``LEVEL_150_slow.lib``, ``_typ``, ``_fast``      the same written at 150 MHz
``LEVEL.v``                                      routed netlist; the top's holds the lanes as instances of ``lane``
``LEVEL_maxrc_slow.spef``, ``_nominal_typ``,     the sign-off extractions, for flat timing of the level above
``_minrc_fast``
``LEVEL.MODE.CORNER.sdc``                        stand-alone constraints of each mode (func at 137.5 MHz, func_150 at
                                                 150 MHz, shift) and corner
``LEVEL_clock_arrivals.txt``                     reference register of each clock with its early and late arrival
``LEVEL_pin_order.csv``                          pin-order file, from the placed layout
===============================================  ===================================================================

Release 1.5's hand-off is ``make handoff``: 34 files, and flat on the delivered netlists and extractions the
hand-off constraints give every port of both levels the same worst setup and hold slack as the committed ones, 0.0000
ns apart, in both modes at the three corners (``make -k handoff-check``, run P9). Against release 1.4's files, the
two pin-order files are equal to release 1.2's, which release 1.4 kept; every other file changes.

Release 1.4's hand-off was ``make handoff-eco``, in which the ECO's top stood for the top. Its 17 lane files are
release 1.3's: 14 equal by sha256 and the three extractions equal but for the date in their header (runs P7 and R3).
Of the top's files, the pin-order file is equal to release 1.3's, and the LEF holds the same outline and pins in
another order; the stream, netlist, timing views, extractions, constraints and clock arrivals change (the reference
arrivals by up to 17 ps).

Release 1.3 changes every file of both levels but the pin-order files: both are equal to release 1.2's, and so are
the outlines and the pins of both LEFs, shapes and layers, while the pins' antenna figures follow the new wiring
(``make pins-check`` against release 1.2's views in ``flow/release12``). Earlier test patterns do not fit release
1.3's chains (Scan).

Each timing view is written in a session of its own from the routed layout and the sign-off extraction of its corner
(maximum RC at slow, nominal at typical, minimum RC at fast), from the functional constraints without their driving
cells, so that the clock pin's driver is not counted into every arc. The top's views are written on the lane's
hand-off views. The SRAM's Liberty has its own tables at every corner (its fast view is characterized at -55 C, not
-40 C), and no port-to-port arc of either level passes through an SRAM in func mode, so no arc of the views rests on
a typical-only or abstract SRAM model.

Accuracy of the views
---------------------

The read-back (``make handoff-readback``) times each view in a wrapper under the hand-off constraints, as the level
above would, and compares every port group with the flat timing. In func mode at the three corners the views differed
from flat timing by these amounts in run P3 (positive means more slack on the views):

=====================================  =================  =================
Ports                                  Setup (ps)         Hold (ps)
=====================================  =================  =================
lane sample and coefficient inputs     +0.9 to +1.6       -1.1 to -1.8
lane outputs                           -14 to -31         -12 to -28
lane scan                              -14 to -31         -1.0 to -1.8
beam inputs                            +2.4 to +8.4       -2.6 to -9.3
stream outputs                         -76 to -191        -75 to -145
APB inputs                             +12 to +17         -13 to -18
APB outputs                            -44 to -96         -20 to -62
=====================================  =================  =================

The outputs read pessimistic on the views because of clock reconvergence pessimism removal. Each output's budget is
timed against a reference register inside the block, so flat timing treats that register's clock path as the capture
clock and removes the derate on the clock path that the launching register shares with it: the trunk up to the centre
split for streams 0 and 1 (0.10 ns at the slow corner), down to lane 2's branch for stream 2 (0.18 ns), and 0.08 to
0.11 ns on the APB outputs. A view carries the launching register's whole clock insertion inside its clock-to-output
arc and has no shared point to give that credit back. At the chip the capturing register lies outside the block, so no
such credit exists there, and the views' output figures are the ones to use. Without the credit (flat timing with the
removal switched off, on run P2's views) the views differ from flat timing by 11 ps or less on the stream outputs and
by 25 ps or less on the APB outputs. Those parts were measured on run P2's views only, and run P3's larger stream
figures were not split up in the same way. What remains is the wrapper's lumped drive of each clock pin, 6 ps on
``core_clk`` and 16 to 18 ps on ``apb_pclk``, which makes inputs read up to 18 ps better on setup than flat, and the
views' own arc error of 7 ps or less. The reset inputs, which the constraints bound with ``set_max_delay
-ignore_clock_latency``, show more setup slack on the views than flat, because a view folds the clock latency into its
setup arcs. The views must not be used to sign off the reset paths. The views model func mode only: shift mode and the
reset paths are timed flat with the routed netlists and extractions.

Registers
=========

Release 1.4 adds the rotation's port to ``STATUS`` bits 14:13 (read-only, 0 after ``rst_n`` and the core soft
reset) and makes ``ID`` read 0x43484E03. The ports and registers document gives the field and what a read in the
cycle in which the rotation moves on returns (Rotation port). Bits 14:13 were reserved and read 0 before, so a driver
that masks reserved bits sees nothing else change.

Release 1.3 changes no register: ``ID`` still reads 0x43484E02, its low byte now from the revision code (Spare cells
and revision code). Release 1.2 changed the register file and nothing at the ports. The registers are listed in the ports and registers
document (Register file), and software sees these changes:

=====================  ==================================================================================================
Register               Release 1.2
=====================  ==================================================================================================
``ID`` (0x000)         reads 0x43484E02, against 0x43484E01 in release 1.1
``CTRL`` (0x100)       new bit 2 ``hold`` (RW, reset 0). While ``rotate`` and ``hold`` are both 1 the spare lane stays on
                       one port and compares every output frame. A write to ``CTRL`` sets all three bits, so a driver
                       that sets ``run`` or ``rotate`` must write ``hold`` as it wants it.
``SHADOW_FRAMES``      new register (RO, reset 0, a write clears) that counts the frames compared in rotation and
(0x130)                saturates at 0xFFFFFFFF. A frame in which both lanes are invalid throughout is not counted.
``SHADOW_MISMATCH``    counts only while ``SHADOW_FRAMES`` is below 0xFFFFFFFF, so that the pair gives a rate over the
(0x12C)                same frames
0x134 and up           still refused with ``apb_pslverr``, while 0x130 no longer is
=====================  ==================================================================================================

The mismatch rate is ``SHADOW_MISMATCH`` over ``SHADOW_FRAMES``. Read ``SHADOW_MISMATCH`` first and ``SHADOW_FRAMES``
in the next transfer, and clear them by writing ``SHADOW_FRAMES`` first and ``SHADOW_MISMATCH`` next. Each is a separate
access, so in this order ``SHADOW_FRAMES`` covers every frame of the mismatch count and at most one frame more for the
reads and one for the clears. A held rotation compares a frame every 465 ns, so ``SHADOW_FRAMES`` saturates after
about 33 minutes, and both counters then stop until ``SHADOW_FRAMES`` is cleared. Once ``SHADOW_MISMATCH`` reads 0xFFFF
the rate is a lower bound.

Spare cells and revision code
=============================

Release 1.3 carries spare cells in both levels and a revision code in ``ID``, so that a fix of the function, of the
block or made at the chip, can be a metal-only change: new Metal1 to TopMetal1 wires and vias, with the base layers
(active, poly, implants, contacts) untouched. The specification gives the cluster, its tie nets and how an ECO takes a
spare (Spare cells), and release 1.4's change mapped onto the spares.

A cluster is 18 cells in three rows, 16.8 um wide: two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and
``sg13g2_inv_2``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
``sg13g2_buf_4`` and ``sg13g2_dfrbp_1``, two unconnected ``sg13g2_antennanp``, three ``sg13g2_tielo`` that hold every
spare input low (``spare_NN_lo_0`` to ``_2``, eight pins each) and a spare ``sg13g2_tiehi``. The instances are
``spare_NN_KIND``. Each spare flop is clocked from an ungated leaf of ``core_clk``, held in reset through its tied
``RESET_B``, and on no scan chain.

==========  ========  ===========================================================================================
Level       Clusters  Places (lower left of each cluster, um, in the level's own coordinates)
==========  ========  ===========================================================================================
top         30        ``spare_00`` to ``_14`` along the south band at y = 34.02, ``spare_15`` to ``_29`` along the
                      north band at y = 1,050.84 (1,043.28 for ``_21`` to ``_23``, below the coefficient macro), at
                      x = 146.88, 451.20, 755.52, 1,060.32, 1,364.64, 1,668.96, 1,973.76, 2,278.08, 2,582.40,
                      2,887.20, 3,191.52, 3,495.84, 3,800.64, 4,104.96 and 4,409.28 in each band, west to east
lane        20        5 x 4: x = 108.48, 330.24, 554.40, 778.08, 999.84 and y = 109.62, 332.64, 559.44, 782.46;
                      ``spare_00`` at the south-west, numbered west to east, then north
==========  ========  ===========================================================================================

Every logic cell of either level lies within 250 um of a whole cluster in release 1.3. Each lane's clusters are
inside its abstract, so a chip-level change that needs a lane's spares is a change of the lane's own layout.

The revision code is ``ID`` bits 7:0 (0x02). Each bit is a pair of tie cells,
``u_apb_slave.u_revision_code.g_bit[B].u_hi`` (``sg13g2_tiehi``) and ``.u_lo`` (``sg13g2_tielo``), which abut in one
row beside the ``apb_prdata`` registers at the west end of the north band: the sixteen cells stand in a line from
x = 139.20 um at y = 1,039.50 um, bit 0 at the west end, the tiehi west of the tielo in each pair. The bit's net
``u_apb_slave.u_revision_code.code[B]`` is on the tielo's ``L_LO`` for a 0 and on the tiehi's ``L_HI`` for a 1. To
move a bit, cut the net from the one cell's output and join it to the other's, a few microns away on Metal1 or
Metal2; ``ID`` then reads the new value. The cells and nets are dont_touch in the layout, so no repair has merged or
moved them.

Release 1.6
===========

Release 1.6 is signed off at two speed grades on one layout: ``core_clk`` at 150 MHz (6.6667 ns, rx clocks at 75
MHz) and at 137.5 MHz (7.2727 ns, rx clocks at 68.75 MHz). At 137.5 MHz it is a drop-in replacement for release
1.5: the same function cycle for cycle at the ports, the same registers and ``ID`` (0x43484E03), outline, LEF pins,
pin order, macro and lane places, spare clusters and revision code (``make pins-check``, run P11). Every delivered
file but the pin-order files changes, because the layout of both levels is new, and test patterns must be made
again (Scan).

The level above selects a grade by the constraints and views it reads. Port budgets, hold uncertainty, OCV and the
APB and shift clocks are the same at both grades.

=================  =============================================  =============================================
Grade              Constraints                                    Timing views
=================  =============================================  =============================================
137.5 MHz          ``LEVEL.func.CORNER.sdc``                      ``LEVEL_CORNER.lib``
150 MHz            ``LEVEL.func_150.CORNER.sdc``                  ``LEVEL_150_CORNER.lib``
both               ``LEVEL.shift.CORNER.sdc``                     either set
=================  =============================================  =============================================

The hand-off constraints carry each grade's periods and uncertainties as numbers. The committed constraints take them
from the variables ``CORE_PERIOD``, ``CORE_UNCERTAINTY``, ``RX_PERIOD`` and ``RX_UNCERTAINTY`` (specification, Speed
grades) and stop when one is missing. The two sets of views differ only in each block's ``minimum_period`` of
``core_clk``, which follows the period of the constraints they were written from. ``make handoff`` gives 46 files, and
``make -k handoff-check`` times both levels flat under the committed and the hand-off constraints in all three modes
(``func`` at both grades and ``shift``) at three corners (run P11).

The top as mended after release 1.6 (specification, Resets, Elastic buffers and Admitted ports) is a new layout of
the top over release 1.6's lane, with release 1.6's ports, registers, ``ID``, outline, LEF pins, pin order and macro
and lane places (``make pins-check``, run P13). Its hand-off holds the same 46 files. The lane's layout is release
1.6's; of the top's files every one but the pin-order file changes, and test patterns must be made again (Scan).
``make -k handoff-check`` passed on it at both grades (run P13).

Release 1.5
===========

Release 1.5 is a drop-in replacement for release 1.4: the same function, registers and ``ID`` (0x43484E03), the
same outline, LEF pins, pin order and macro and lane places (``make pins-check``, run P9), and the same spare
clusters and revision code, now built by the layout rather than by a metal change. It is a new layout of both
levels, so every delivered file but the two pin-order files changes: the GDS, the netlists, the extractions, the
timing views and the hand-off constraints of both levels, while the LEFs keep the outline and every pin shape and
differ in their antenna figures (and, at the top, in the order in which the pins are written; run P9, Hand-off). Test patterns made for an earlier release must be made again, since the chains run in a new order
(Scan).

Every cluster of both levels is whole again: 30 at the top and 20 in each lane, 540 and 4 x 360 spares. The places
of the clusters are those of the table above. Bit 0 of the revision code is on its tiehi from synthesis, as release
1.4's metal change put it, and ``ID`` reads 0x43484E03 (``make revision-check-final``, run P9).

Every logic cell lies within 250 um of a whole cluster again: the farthest is 206.2 um from one in a lane and 213.1 um
at the top (run P9), against 867 of the top's logic cells beyond 250 um after release 1.4's change.

The layout carries fewer cells than release 1.4's (``runs/P9_release.rst``): ties shared eight to a cell, a planned
scan enable tree, hold cells only where sign-off needs them, and no diode beside the lanes' input pins but those that
the antenna repair adds. The function places 22,091 cells a lane and 17,139 at the top, against 23,526 and
18,564, with 185 and 325 hold cells against 873 and 1,137.

Release 1.4
-----------

Release 1.4 took spare cells of three clusters of the top and moved bit 0 of the revision code, with metal and vias
alone. No cell of either level was added, removed, moved or resized. The top's masks that changed were Metal2 to
Metal5 and Via1 to Via4 (run P7). Its wire ``eco_rotation_port_1`` climbed past lane 0 on Metal2 at x = 2.4 um,
between the die's west edge and the core, and ``eco_rotation_port_0`` ran for 0.9 mm on the track beside the root
net of a tap tree of the core clock, which raised the core clock's skew by 54 ps (run P7).

The next metal-only change
--------------------------

A metal-only change routes only the nets whose pins change, in a scratch router session in which every other net's
wiring is held as special wiring, and splices the new routes into the edited layout (release 1.4's
``route_changed.tcl`` and ``splice_routes.py``, commit ``8391fe4``; ``splice_routes.py`` stays in ``flow/eco`` with
its tests). Held wiring keeps the router off the wires themselves, not off the tracks beside them, nor out of the
strip outside the core. The session should therefore, before it routes:

- put a routing obstruction on each signal layer over the four strips between the die's edge and the core (3.84 um
  wide on the west and east, 3.78 um on the south and north, at both levels), so that no new wire runs there, as
  ``eco_rotation_port_1`` did;
- put a routing obstruction on each clock wire's layer over the wire's shape widened by one track pitch (0.48 um on
  Metal2 to Metal5) on each side, for every net of the core clock's trunk, branches, lane feeds, taps and tree roots
  (the nets of ``clock_ndr_nets`` in ``flow/channelizer/setup.tcl``) and every other net of type CLOCK, so that no new
  wire takes the track beside a clock wire. Release 1.5 routes those nets with twice the spacing, so the held wiring
  already keeps the next track free, but a held special wire carries no such rule into the scratch session.

Both are obstructions of the scratch session alone, and the spliced layout carries none. The change's own clock
and skew figures are then compared with the release's on the sign-off extraction, as run P7 did.

Hold cells by mode
------------------

Hold is repaired in functional mode with the scan enable and test mode held at 0, and in shift mode in sessions of its
own, so shift hold cells stand only where shift timing needs them: of the lane's 185 hold cells every one lies on a
path that functional mode times, and of the top's 325, 5 lie on shift paths alone, each before a single scan data
pin (``make hold-buffer-modes``, run P9). Release 1.4 had 291 and 172 such cells (run R5).

Do not
======

- Load coefficients while the datapath runs: a load with ``CTRL.run`` at 1 is refused with ``apb_pslverr`` and
  writes nothing.
- Route signals over the block, or use its TopMetal2 for anything but ``VDD`` and ``VSS``.
- Tie ``test_mode`` or ``scan_en`` high in mission mode, or change ``test_mode`` while the block runs: it switches
  the clock muxes and bypasses the reset synchronizers.
- Time the block from its Liberty views alone in shift mode, or for the reset paths (above).
- Use the hand-off constraints with other netlists or extractions than the delivered ones.
