=================
Integration notes
=================

The channelizer sits between the converter-interface block along its north edge and the subchannel router along its
south edge. The processor carries two of them, one per polarization. Ports and registers are in
``doc/interface.rst``. This note covers what the level above needs to place, connect and time the block.

Outline and pins
================

The block is a strip of 4,574.88 x 1,134.00 um (run T1 in ``runs/``). Signal pins are on Metal4 along the north and
south edges and on Metal3 along the west edge. Power enters on TopMetal2, which the block uses for power alone.

=======================================  =====  ===================================================
Pins                                     Edge   Position
=======================================  =====  ===================================================
``rxP_clk``, ``beamP_*``                 north  centred over lane ``P``: 565.92, 1,712.64 and 2,859.36
                                                um from the west edge for ``P`` = 0, 1, 2
``chanP_*``                              south  centred under lane ``P``, at the same offsets
``core_clk``, ``rst_n``, ``apb_*``       west   within the north band
``test_mode``, ``scan_en``, ``scan_*``   west   within the south band
=======================================  =====  ===================================================

The beam pins stand where this block takes the converter-interface block's ports to be, centred over lanes 0 to 2.
The pin-order file is the agreement with that neighbour: ``make channelizer-pin-order`` writes
``build/channelizer/pin_order.csv`` from the placed layout, one row a pin with its edge, its offset from the west or
south end of that edge, and its layer. The floorplan check (``flow/channelizer/check_floorplan.tcl``) holds each
group over its lane.

Clocks and resets
=================

``core_clk`` (137.5 MHz) is the reference clock of the block. ``rx0_clk`` to ``rx2_clk`` (68.75 MHz) are recovered per
link and are asynchronous to the core clock and to each other. ``apb_pclk`` (25 MHz) is asynchronous too. In scan shift
``test_mode`` selects ``core_clk`` for every domain. ``rst_n`` and ``apb_presetn`` may be asserted at any time and are
released through the block's own synchronizers.

Constraints
===========

=======================================  =====  ==================================================
File                                     Mode   Use
=======================================  =====  ==================================================
``constraints/channelizer.func.sdc``     func   ``test_mode`` and ``scan_en`` at 0
``constraints/channelizer.shift.sdc``    shift  ``test_mode`` and ``scan_en`` at 1, every clock from
                                                ``core_clk`` at 40 ns
=======================================  =====  ==================================================

Port budgets count from the mean clock arrival at the block's port registers. Beam inputs are also timed against the
edge at their rx clock pin. The driver of every input is taken as ``sg13g2_buf_4`` and the load of every output as
20 fF.

Clock latency
=============

The core clock reaches the block's registers about 3.5 ns after the pin at the slow corner and 1.55 ns at the fast
corner (run T2 in ``runs/``), through a trunk of placed buffers with no tree in front of it. The rx and APB clocks
reach their registers 1.0 to 1.2 ns after their pins at the slow corner. The timing views carry these latencies, so
the level above balances its own clocks against the views rather than against the pins.

Views
=====

``make handoff`` gathers the hand-off views in ``build/handoff``.

=============================  ===================================================================================
File                           Contents
=============================  ===================================================================================
``channelizer.gds``            the routed block with fill, the lanes, cells and SRAMs merged in
``channelizer.lef``            abstract, with every layer up to TopMetal1 closed over the die and the supply pins
                               on TopMetal2
``channelizer_slow.lib``       timing view at 1.08 V and 125 C, and likewise ``_typ`` and ``_fast``, each written in
                               a session of its own from the routed layout and its extraction
``channelizer.v``              routed netlist, with the lanes as instances of ``lane``
``lane.v``, ``lane.spef``      the lane's routed netlist and extraction, for flat timing of the level above
``channelizer.spef``           the block's own extraction, nominal
``channelizer.*.sdc``          the constraints of both modes, as above
``pin_order.csv``              the pin-order file
=============================  ===================================================================================

The timing views are written from the functional constraints without their driving cells, so that the clock pin's
driver is not counted into every arc.
