=============================================
T1: first synthesis and placement of the top
=============================================

``make channelizer-place`` at commit 75171e3, four threads, with the lane's views from run L1's placed lane
(ideal clock, so the views carry no clock insertion). Synthesis to placed took about 50 s.

Size and outline
================

The top's own logic synthesized to 17,539 cells (4,534 registers, 7,975 logic, 3,363 inverters, 1,678 buffers) against
the plan's 15,000, with 404,000 um2 of cells. Most of the excess is in the deskew lines (5,811 cells) and the elastic
buffers (about 2,060 each), whose enabled registers take a gate and an inverter each, as in the lane. The corrected
planned size of the top is 17,500 cells, within the locked ceiling of 30,000. With four lanes of 24,863 cells the block
holds about 117,000 cells at synthesis against the requirements' 87,000.

The lane's views are 1,127.04 x 903.42 um, larger than the first estimate, so the strip grew to 4,574.88 x 1,134.00 um
(a ratio of 4.03). The south band is set by wiring rather than cells: 144 lane-output bits kept to 40% of the Metal3 and
Metal5 tracks need 75.6 um, where the cells alone would need 24 um. The north band is sized from its own cells and the
coefficient macro at 52% and came out at 147.42 um. Channels between lanes are 19.68 um.

=============================  ======================
Figure                         Value
=============================  ======================
north band utilization         51.3% at the floorplan, 63.0% placed
south band utilization         12.6% at the floorplan, 16.9% placed
setup, func, slow corner       +0.482 ns, TNS 0
setup, shift, slow corner      +11.563 ns, TNS 0
global route overflow          0 on Metal2 to TopMetal1
=============================  ======================

Diagnosis and fixes
===================

The first placements with the shared placement script failed by far. With the lane's real LEF, which closes TopMetal1
over each lane, the north logic spilled into the south band and the placer built buffer chains on the deskew control
nets (worst setup -5.83 ns; the core reset tree was a chain 49 buffers deep, -0.55 ns of recovery). Every cell is now
held to a region: the two bands, the register file at the west end, the lane-entry registers over each lane's inputs
and each elastic buffer under its port's pins (``flow/lib/place_regions.tcl``). Global placement adds no cells, cells
that repair adds join the nearest region, and setup repair follows legalization. That gave -1.00 ns and then -0.12 ns.
Assigning each read mux to its registers' region then removed 40,869 edges of global-route overflow and gave +0.45 to
+0.57 ns. The steps before the last one mixed scratch lane views and an older RTL, so they show causes rather than a
controlled comparison.

The worst paths left are the Gray pointer bounds (0.34 ns of arrival against 1.2 ns) and the coefficient decode
(``u_coef_store.word[51]`` to ``held_word[2]``, +0.68 ns), about 19 gate levels with 1.46 ns of wire across the 784 um
macro.

Open
====

Hold is not judged with ideal clocks. The beam inputs' pin-referenced constraints (virtual clocks ``rx0_pin`` to
``rx2_pin``) therefore show their effect only once the rx trees exist. The lanes' scan outputs carry case analysis 0
until the lane chains are stitched, and the func mode's false path to the block's scan outputs matches no path yet.
pdngen reported two TopMetal1 to TopMetal2 vias that could not be made at short strap ends in the channels; the grid
check passes.
