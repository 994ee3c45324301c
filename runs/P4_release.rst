==============================
P4: release run of release 1.2
==============================

Run P4 is ``make -k signoff`` on a clean clone of commit ``3a3c52a`` with ``build/`` empty (4,351 s on four
threads), then ``make handoff-eco`` (132 s) and ``make -k handoff-check-eco`` (122 s). It built both levels of
release 1.1 from their sources, applied release 1.2's patch to a copy, synthesized it, ran the ECO on release 1.1's
routed top and signed off the lane and the ECO's top. The ECO and the runs that led to it are in
``runs/V1_shadow_eco.rst``.

The rebuilt lane, release 1.1's rebuilt top and the ECO's top are the same layouts as in runs P3 and V3: their
routed DEFs are equal by sha256 (lane ``e6588e56``, release 1.1's top ``7c614575``, ECO ``9af436dd``).

Verdicts
========

::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS channelizer_eco: 32 passed; not applicable: rebuilt, faults

The project's own checks on the ECO's top all passed but one:

=======================================  =====================================================================
Check                                    Result
=======================================  =====================================================================
scan chains and shift (lane, top)        0 mismatches on every chain; top chains 1,143, 1,142, 1,142, 1,142
                                         and 4 x 3,505, equal to the ECO's scan target
shift hold exception                     PASS, 42 excepted pins
latency, four-state, gate test benches   pass on the patched copy; the broken-gate run fails as it must
shadow-counter bench                     pass (``tb/shadow_tb.sv``)
floorplan check of the placed top        0 failed
pins against release 1.1                 pin order and 285 LEF pins equal
release 1.1's bench on the netlist       20 failing checks, each traced to a register change
equivalence checker on the top           FAIL: INCONCLUSIVE after its 900 s budget, no relation found
                                         between the registers (open, ``signoff/pending``)
flat timing, skew, Gray spread, power    PASS at both corners
=======================================  =====================================================================

The equivalence check failed first, so ``make -k`` did not run the flat checks, which stood in the same recipe. They
were run in the clone by the recipe's own command (``make -k SIGNOFF_OUT=build/signoff/release ... lane-clock-skew
clock-skew gray-spread flat-timing power-groups``, 113 s) and all passed; commit ``7fac149`` makes them a
prerequisite of their own.

Release 1.2 against release 1.1
===============================

=================================  =============================  =================================
Figure                             Release 1.1 (run P3)           Release 1.2 (run P4)
=================================  =============================  =================================
top setup, hold (sign-off)         +0.363, +0.142 ns              +0.197, +0.138 ns
flat func setup slow, fast         +0.350, +0.907 ns              +0.197, +0.907 ns
flat func hold slow, fast          +0.233, +0.039 ns              +0.233, +0.039 ns
flat shift setup, hold             +9.712, +0.097 ns or more      +9.653, +0.098 ns or more
gating checks setup, hold          +1.156, +0.464 ns or more      +1.153, +0.464 ns or more
core skew, insertion slow          0.487, 4.038 ns                0.489, 4.050 ns
core skew, insertion fast          0.236, 1.813 ns                0.237, 1.817 ns
rx, APB skew slow                  0.142, 0.039 ns at most        0.142, 0.043 ns at most
Gray spread slow, fast             0.020, 0.008 ns                0.020, 0.008 ns
IR drop top                        0.162%                         0.162%
block power (typical)              224.9 mW                       225.3 mW
top cells, synthesis and placed    11,668 and 18,373              11,894 and 18,799
cells added, moved, removed        --                             426, 0, 0
nets rerouted                      --                             753
scan chains 0 to 3                 1,134, 1,134, 1,134, 1,132     1,143, 1,142, 1,142, 1,142
DRC, LVS, antennas                 0, pass, 0                     0, pass, 0
coverage lines, branches (top)     100%, 99.4%                    100%, 99.4%
mutants (top)                      30 of 30, 16 of 20             30 of 30, 15 of 20 (main bench)
=================================  =============================  =================================

The lane's figures are release 1.1's: setup +0.904 ns, hold +0.039 ns, 45.6 mW, skew 0.189 ns slow and 0.091 ns
fast. The worst setup path of the top is the new counter's carry chain (``shadow_frames[5]`` to
``shadow_frames[30]``), where release 1.1's was +0.363 ns elsewhere. Power rose by 0.4 mW: 0.19 mW in the register file,
whose group holds the new registers, 0.10 mW in the clock tree and 0.11 mW in other cells, the ECO's logic among
them.

Mutants of the patched RTL: 30 of 30 overall, and 15 of 20 in control logic by the main bench alone (16 with the extra
bench, bar 14). Three survivors, 91, 95 and 102, are in release 1.1's logic and were answered in run P3's record.
Survivor 104 inverts ``!compare_first`` in the new frame activity flag. A lane's output frame is valid or invalid as a
whole, so the flag's restart at the first slot shows at no port. The own bench ``tb/shadow_tb.sv`` forces one slot of
a frame valid and catches it, but an own bench does not count in the mutant check, and an extra bench that reaches
inside the design cannot be built there (the check flattens the design).

Hand-off
========

``make handoff-eco`` wrote 34 files and ``manifest.txt``. Of the lane's 17 files, 14 are equal by sha256 to run P3's
hand-off, and its three extractions differ only in the ``*DATE`` line of their header. The top's ``channelizer.lef``
and ``channelizer_pin_order.csv`` are equal by sha256 to run P3's; its other files are new.

``make -k handoff-check-eco`` passed: the hand-off constraints gave the same port slack as the committed ones to
0.0000 ns in all 12 runs, and the read-back of the views lay where release 1.1's did (top streams 54 to 115 ps and APB
outputs 46 to 99 ps pessimistic in setup, the cause being stated in the integration notes).

Not run
=======

The kit's extra DRC rules (run D1) and density rules (run D2) were not run again on release 1.2's top; the ECO adds
426 cells in the bands and no fill, and the density rules failed on release 1.1 for want of fill. ``make
drc-density`` and ``make drc-extra`` run them.
