===========================================
L1: first synthesis and placement of a lane
===========================================

``make lane-place`` from an empty build, at commit 3aa896d, four threads. Synthesis, floorplan, scan swap, global
and detailed placement and design-rule repair took about 36 s together.

Size
====

The first synthesis gave 24,863 cells against the plan's 18,000, while the cell area (369,622 um2) is only 5% over the
planned 351,000 um2. The count is high because the kit has no flip-flop with an enable: each of about 2,600 enabled
register bits takes a mux-like gate and an inverter, and 3,445 inverters appear in all.

========  ======  =========
Kind      Cells   Area um2
========  ======  =========
register  3,505   171,771
logic     16,456  166,146
inverter  3,445   18,861
buffer    1,452   12,993
tie       2       15
macro     3       151,467
========  ======  =========

``TAPS`` was tried at both usable values on the same script. 6 taps gave 24,751 cells and 8 taps 24,863, because the
filter multiplies four taps a cycle over the two cycles of a slot whatever the number of taps. The setting moves the
size by 0.5%, so it cannot bring the lane near 18,000 cells, and ``TAPS`` stays at the planned 8. The corrected planned
size of the lane is 25,000 cells, within the locked ceiling of 36,000.

Clock gates would take the place of the enable gates. A trial synthesis with clock gating allowed found no enable it
could turn into a gate while registers are kept as the RTL writes them, which sign-off's rtl check needs, so the lane
has no clock gates and no clock-gate wrapper is instantiated.

Floorplan and placement
=======================

The core is 1,119.36 x 895.86 um at 52.0% starting utilization, with the upright history macros on the west and east
edges and the third along the south edge between them, all with their pins towards the logic. After scan swap, port
buffers, repair buffers and tie cells the placed utilization is 59.1%.

=========================  ==============
Figure                     Value
=========================  ==============
setup, func, slow corner   +0.881 ns, TNS 0
setup, shift, slow corner  +17.053 ns, TNS 0
global route overflow      0 (19.2% of resources used; the first routes were 84 tracks short before rerouting)
power grid                 check_power_grid clean on VDD and VSS
=========================  ==============

The worst path is the stage 1 twiddle multiplier of the FFT (``u_fft.g_stage[1].u_stage.g_multiply.factor_q[2]`` to
``product_q[32]``), followed by the reads of the east history macro at +0.95 ns, which its 5.15 ns clock-to-output
sets. No RTL change was needed for the trial target of -0.36 ns. Clocks are ideal here, so hold is not judged.

Checks seen failing
===================

The floorplan check failed with ``FAIL macro_pins ... pins face south`` on a copy of the floorplan DEF with the south
macro flipped. The flow stopped with ``constraint fault`` when a ``set_input_delay`` on a port that does not exist was
added to ``constraints/lane.func.sdc`` (``[WARNING STA-0366] port 'no_such_port' not found.``), and again when the
output delays were removed (``Warning: There are 34 unconstrained endpoints.``). The placed netlist was proved equal to
the RTL in functional mode (``make lane-equiv``, 26 s).
