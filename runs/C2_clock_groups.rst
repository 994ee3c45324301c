=========================================================
C2: core clock skew, cause and the routed clock match
=========================================================

Finding C2 of the design review: the flat core skew of run S2 was 0.697 ns against 0.7 ns at the slow corner with
maximum RC, so the 0.1 ns margin of the skew budget (0.25 OCV, 0.2 lane, 0.15 matching, 0.1 margin) was gone. This
record gives the cause found in the arrival report and the stage that removes it. The sign-off figures of the
changed layout are in run R1.

Arrivals by group
=================

Layout of run S2 (commit ``d1ee1cc``), flat session of ``flow/lib/flat_session.tcl`` with the four lanes' netlists and
the sign-off run's extraction, func. The clock pin of every core register and macro is put into the group of the
top tap (``clock_top0`` to ``clock_top3``) whose tree reaches it, or into its lane. Mean arrival is midway between
the early and the late arrival; the late arrival is about 0.35 ns over the early one at the slow corner, from the
5% derates on 3.5 ns of insertion.

=========  ======  ==============================  ==============================
Group      Sinks   slow, max RC: mean (min, max)   fast, min RC: mean (min, max)
=========  ======  ==============================  ==============================
lane 0     3,508   3.532 (3.449, 3.560)            1.567 (1.533, 1.585)
lane 1     3,508   3.538 (3.455, 3.566)            1.573 (1.538, 1.590)
lane 2     3,508   3.554 (3.471, 3.582)            1.577 (1.542, 1.594)
lane 3     3,508   3.550 (3.468, 3.579)            1.576 (1.541, 1.593)
top 0        390   3.527 (3.410, 3.577)            1.562 (1.526, 1.580)
top 1        683   3.615 (3.588, 3.650)            1.651 (1.628, 1.675)
top 2        675   3.300 (3.193, 3.344)            1.497 (1.477, 1.513)
top 3      1,353   3.576 (3.475, 3.619)            1.585 (1.552, 1.600)
=========  ======  ==============================  ==============================

Inside each group the arrivals lie within about 0.1 ns. The top's group 2, which holds the coefficient SRAM, was
0.25 ns early of the lanes at the slow corner, and the skew pair of run S2 ran from a register of group 1 (late) to
that SRAM's clock pin (early).

Cause
=====

The route stage matched the groups on global-route estimates, and there group 2 came out the latest (3.636 ns
against 3.49 to 3.54 for the lanes, ``route.log``). The extraction disagrees with those estimates for the taps'
long wires, which run in the rows beside the lanes. The router's own extraction, which the flow's reports read,
disagrees with the one that sign-off reads on the same nets: on the same routed DEF and rules file,
``clock_top1_net`` was 0.219 pF in the router's extraction and 0.298 pF in the open tool's (``tools/README.rst``),
while the whole top differed by 2%. A match on either estimate left one group a quarter of a nanosecond off.

Fix
===

A stage after the route (``flow/channelizer/eco_clock.tcl``, ``make channelizer-route``) reads an extraction of the
routed DEF made by the open tool (``flow/lib/extract_def.tcl``), measures each group's mean at the slow corner, the
lanes by their views, and puts buffers ahead of the feed of any group early of the lanes' mean by more than half a
buffer step (0.094 ns). The top's groups aim 0.06 ns later than the lanes (``routed_top_group_bias`` in
``flow/channelizer/setup.tcl``), because the lanes' views are written from their own nominal extraction and their
registers came out that much later against the top's groups in the flat session above. Only the touched nets are
routed again. After the hold ECOs a second extraction is read and the groups must lie within the matching tolerance
of 0.1 ns, or the stage fails (``build/channelizer/reports/clock_groups.rpt``).

On the layout of run S2 the check failed, as it should (spread 0.308 ns, group 2 at -0.253 ns). The stage then put
three buffers ahead of ``clock_top2``, and the check passed with the groups within 0.066 ns:

::

    group     arrival  offset   (slow corner, ... top groups less the bias of 0.060)
    lane0       3.359  -0.012
    lane1       3.364  -0.007
    lane2       3.384  +0.013
    lane3       3.376  +0.005
    top0        3.427  -0.004
    top1        3.485  +0.054
    top2        3.480  +0.049
    top3        3.475  +0.044
    PASS groups within 0.066 ns (tolerance 0.100)

A full rebuild of both levels from synthesis with the new stage, in a development folder, gave the same result
(the lane's DEF identical, byte for byte, to the one that run S2 read). The flat skew check on that layout, with the open tool's
extraction scaled to the corner capacitance in the way sign-off's files are, read 0.490 ns at the slow corner and
0.250 ns at the fast one; the flat timing, skew, insertion and Gray checks all passed there. These development
figures are not sign-off figures: run R1 has those.
