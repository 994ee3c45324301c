===========================================
B1, M1 and M2: testbench and mutants on RTL
===========================================

The bench (``tb/channelizer_tb.sv``) has twelve runs. ``signoff run --only lock,design,bench`` passed at both levels
at commit 75171e3: 19 of 19 bench items at the top and 15 of 15 at the lane, whose copies are tested where they stand.
The runs took about 2.4 s of simulation and 18 s with the build. The workload printed ``FIGURE cycles_per_sample
2.0000`` (6,856 cycles, 107 frames on each stream), which meets the goal of 2.0. All twelve runs also pass in the
four-state simulator (``make sim``).

Before the RTL was complete, planted faults in copies of the RTL each failed a run: a held correction never discarded
and a corrected word never written back (``coef_errors``), a remap that switches without agreement (``remap``), and
frame validity without the next frame's branch-0 rule (``damaged_frame``). Expecting the wrong coefficient set,
shifting the frame index by one, wander of 4 samples and a skew of 24 each failed the bench too.

Mutants
=======

The first mutant check (M1, commit 2946ee4, before the last changes to the register file and the lane names) caught 27
of 30 over all modules and 12 of 20 in control logic, under the bar of 14. The survivors showed where the bench was
thin, and each got a sharper test:

=====================================================  ===========================================================
Survivor                                               Test added
=====================================================  ===========================================================
acquisition with port 1 missing its marker             ``dead_link`` starts once with link 1 and once with link 2
                                                       dead, with a full reset between
failed flag set outside the compare state              ``link_reset`` times a remap so that the switch falls on the
                                                       last compared frame, and checks done, not failed, afterwards
APB-side core reset synchronizer not reset             ``reset_in_flight`` releases ``rst_n`` just after an APB edge
                                                       and reads ``CORE_STATE`` at the fourth and sixth edges
a low accumulator bit of the spare lane's filter       ``remap`` uses coefficient set B, remaps port 2 onto lane 3
                                                       first and checks it for 68 frames
=====================================================  ===========================================================

The check of the bench at commit ab53581 (M2) then caught 28 of 30 over all modules and 15 of 20 in
control logic, and passed. The survivors that remain were read against the RTL:

- ``frame_agree`` not reset: it is written at every compare strobe and read only after a fill of at least 12 frames.
- the first stage of the request synchronizer not reset: its input is held at 0 by the same resets.
- the read of port 1's buffer in the other cycle of a slot: the pointer moves only at the strobe, so a valid entry
  reads the same value; entries flagged invalid are replaced by zeros.
- the register file's read data sampled at another cycle of a transfer: the address is held for the whole transfer,
  so the same register is read a few core cycles later.
- the reset bypass inverted: it acts only in ``test_mode``, where the bench defines no data behaviour.
- one bit of an old deskew entry: the mutated bit is wrong only in strobe cycles, and it is read in the other cycle.
- the elastic buffers' unit reset without the core reset: no port-visible check was found. This one is a weakness of
  the bench, not shown to be unobservable.
