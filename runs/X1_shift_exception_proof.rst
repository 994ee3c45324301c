===================================================
X1: proof of the shift-mode hold exception
===================================================

Working tree on top of ``1776dec``, on the stitched netlists of the current layouts (``build/channelizer/final.v``
with ``build/lane/final.v``), run by ``make sync-exception-check``. The run takes about 5 s.

Exception
=========

The top's shift constraints (``constraints/channelizer.shift.sdc``, group "synchronizer inputs") take the ``D`` pins
of every cell that matches ``*_sync.stage1*`` out of the hold check. Their comment gives the reason: ``scan_en`` is
held at 1 in shift, so every scan flop takes its scan input and the functional paths into the synchronizers' first
stages capture nothing. Hold repair on those paths would add delay to the Gray pointer paths, whose bound is 1.2 ns
in func (run T2, step 10). The exception lies inside one clock, ``core_clk`` in shift, so it holds only as long as
the netlist keeps every excepted flop in scan mode. The lane's shift constraints have no such exception, and the
lane alone times its reset synchronizer for hold in shift.

The flat checks time the top with the lanes' netlists linked, and the pattern then also matches the first stage of
each lane's reset synchronizer (``u_laneN/u_reset_sync.stage1``). The check therefore reads both netlists.

Rule
====

``flow/lib/check_sync_exception.py`` reads the pattern and the pin from the SDC, finds every leaf cell whose own name
matches the pattern at any level of the hierarchy, and holds each excepted pin to three rules. Cell functions come
from the kit's Liberty.

=============  ======================================================================================================
Item           Rule
=============  ======================================================================================================
cell           the cell's test view names exactly one scan enable and one scan input pin, and its next state equals
               the scan input whenever the scan enable is 1 and ``D`` whenever it is 0, for every input value
scan enable    followed back through lane ports and through cells whose only output repeats or inverts one input
               (the kit's buffers, delay cells and inverters, three-state drivers excluded), ``SCE`` reaches the
               top's input ``scan_en`` through an even number of inversions
scan input     followed back the same way, ``SCD`` reaches a driver that is neither a constant, a tie cell nor an
               undriven net
=============  ======================================================================================================

The scan enable rule makes ``SCE`` equal to ``scan_en``, so it is 1 in shift whatever ``test_mode`` is. Gating by
``test_mode`` would fail the rule, although the exception would still hold. The script exits with 1 on any failed
pin, on no excepted pin, on constraints without the exception, on a netlist or Liberty that it cannot read, and on a
cell that is in no netlist and no Liberty, so the top without the lane's netlist fails.

Result
======

::

    PASS u_lane0/u_reset_sync.stage1$_DFF_PN0_/D sg13g2_sdfrbpq_1: SCE from port scan_en through 22 cells,
      14 inversions, SCD from sg13g2_sdfrbpq_1 u_lane0/u_reset_sync.stage2$_DFF_PN0_/Q
    *_sync.stage1* D: 42 excepted pins, 38 in channelizer, 1 in u_lane0, 1 in u_lane1, 1 in u_lane2, 1 in u_lane3
    sync exception: PASS, 42 excepted pins, 0 failed

========================  ==============  ================================  ===========================  =======
Level                     Excepted pins   ``SCE`` path from ``scan_en``     ``SCD`` driver               Verdict
========================  ==============  ================================  ===========================  =======
channelizer (own cells)   38              8 to 15 cells, 4, 6 or 8          a scan flop's ``Q``          PASS
                                          inversions
each lane                 1               15 to 22 cells, 8 or 14           ``u_reset_sync.stage2``      PASS
                                          inversions
========================  ==============  ================================  ===========================  =======

Every excepted flop is an ``sg13g2_sdfrbpq_1`` (next state ``(SCE*SCD)+(SCE'*D)``). The 38 at the top are the
first stages of the three ports' pointer and ready synchronizers (33) and of the five in the APB slave and the core
registers. The timer of the layout tool, with both netlists linked, returns the same 42 pins for the SDC's
``get_pins`` expression.

Failing cases
=============

Each case is a copy of a current netlist or of the constraints with one thing changed, checked with the other
files as they are. Every case exits with 1.

===================  ========================================  ========================================================
Case                 Change                                    Result
===================  ========================================  ========================================================
SCE tied low         ``SCE`` of                                ``SCE is not driven from scan_en``, from constant 0
                     ``u_apb_slave.u_ready_sync.stage1`` tied
                     to ``1'b0``
SCE from a register  the same ``SCE`` from ``Q`` of the        ``SCE is not driven from scan_en``, from
                     register ``u_apb_slave.waiting``          ``sg13g2_sdfrbpq_1 u_apb_slave.waiting$_DFFE_PP0P_/Q``
SCE inverted         the same ``SCE`` from an inverter that    ``SCE is scan_en inverted``, through 2 cells, 1
                     the first buffer of ``scan_en`` drives    inversion
SCD tied low         its ``SCD`` tied to ``1'b0``              ``SCD is not driven``
plain flop           the same cell made an                     ``sg13g2_dfrbpq_1 is not a scan flop``
                     ``sg13g2_dfrbpq_1``
lane SCE tied low    ``SCE`` of the lane's                     4 pins fail, one in each lane
                     ``u_reset_sync.stage1`` tied to ``1'b0``
no match             pattern in a copy of the SDC changed to   ``FAIL no pin matches``, 0 excepted pins
                     ``*_synch.stage1*``
lane SDC             the lane alone with                       ``no hold exception to pins of get_cells -hierarchical``
                     ``constraints/lane.shift.sdc``
cut short            the top's netlist cut after 100,000       ``cannot read truncated.v``
                     lines
no lane              the top's netlist without the lane's      ``cells in no netlist or Liberty: lane``
===================  ========================================  ========================================================

Through make, the tied ``SCE`` (``TOP_SCAN_NETLIST`` set to the copy) ends with ``sync exception: FAIL, 42 excepted
pins, 1 failed`` and make stops with an error.

Not checked
===========

The target proves the netlists that it is given; ``make own-checks``, and so ``make -k signoff``, runs it on the
final netlists. Buffers and inverters are recognized by their
Liberty functions, but a net counts as driven only from the output pin names that the scan chain tracer knows, so an
``SCD`` fed by an SRAM output would fail as undriven. The hold of these paths in shift is not timed anywhere, by design.
