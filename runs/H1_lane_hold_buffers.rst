=====================================
H1: the lane's hold buffers by mode
=====================================

Release 1.3's lane takes a hold repair on its routed layout (``flow/lib/eco_hold.tcl``, functional mode, 0.12 ns
margin), which inserted 257 buffers. The repair runs with the scan enable free, as the flow's constraints leave it,
so it also repairs paths that only shift mode times. Run H1 counts them on release 1.3's lane (run P6's layout,
which release 1.4 keeps).

The 257 buffers were found by running the lane's route stage again from the same clock tree database into a
folder of its own, whose log and 178 route-stage hold buffers matched release 1.3's, and comparing its netlist with
the final one: exactly 257 instances were added, all ``hold5193`` to ``hold5473``, and none removed. Names alone do
not tell them apart from the 438 buffers of the tree stage's hold repair and the 178 of the route stage.
``flow/lib/hold_buffer_modes.tcl`` then times the final lane in both modes at the typical corner, with the
extraction, and puts each buffer in the mode whose paths through it are timed. The library gives the scan data
pins' checks no condition, so in functional mode a path whose only endpoint is the scan data pin (``SCD``) of a flop
whose ``SCE`` is 0 by case analysis is counted as not timed there. The script fails on a list that names a cell that
is not a buffer, a cell missing from the database, an empty list, or a count that disagrees with the repair's log,
each seen once.

::

    hold buffers: 257
    timed in functional mode: 132
    timed in shift mode only: 125
    timed in neither mode: 0
    shift only, typical corner: area 907.20 um2, leakage 13.88 nW
    endpoints all scan data pins: 125, of which a single endpoint: 125

=====================  ======  ==========================================  ============
Buffers                Count   Cells                                       Area (um²)
=====================  ======  ==========================================  ============
all of the repair      257     251 ``sg13g2_buf_1``, 2 ``_buf_2``, 4       1,897.9
                               ``_buf_4``
functional paths       132     126 ``sg13g2_buf_1``, 2 ``_buf_2``, 4       990.7
                               ``_buf_4``
shift paths only       125     125 ``sg13g2_buf_1``                        907.2
=====================  ======  ==========================================  ============

Five buffers reach both a ``D`` pin and an ``SCD`` pin and count as functional. The others of that group end at the
history SRAMs' ``A_DIN`` and ``A_BM`` pins, at flop ``D`` pins or at data outputs. The leakage of the 125 is 13.9 nW
by the timer's power analysis (13.8 nW from the Liberty's average cell leakage). Not checked: hold in shift mode with
those 125 taken out.
