============================================
Gangway-CHN channelizer: ports and registers
============================================

This is what the neighbours and software see of the channelizer in release
1.2. Timing budgets and the behaviour behind the ports are in the
specification. Release 1.2 changes the register file only, and the ports are
those of release 1.1.

Ports
=====

==========================  ====  ==========  =================================================
Port                        Dir   Clock       Function
==========================  ====  ==========  =================================================
``core_clk``                in    clock       core clock, 137.5 MHz
``rst_n``                   in    async       core and rx reset, low active
``rx0_clk`` .. ``rx2_clk``  in    clock       recovered beam clocks, 68.75 MHz
``beamP_i[11:0]``           in    rxP_clk     sample I, two's complement
``beamP_q[11:0]``           in    rxP_clk     sample Q
``beamP_frame``             in    rxP_clk     first sample of a 32-sample frame
``chanP_i[15:0]``           out   core_clk    subchannel I, zero while ``chanP_valid`` is 0
``chanP_q[15:0]``           out   core_clk    subchannel Q, zero while ``chanP_valid`` is 0
``chanP_valid``             out   core_clk    one cycle per subchannel sample
``chanP_frame``             out   core_clk    with ``chanP_valid`` on bin 0
``apb_pclk``                in    clock       APB clock, 25 MHz
``apb_presetn``             in    async       APB reset, low active
``apb_psel``                in    apb_pclk    APB select
``apb_penable``             in    apb_pclk    APB enable
``apb_pwrite``              in    apb_pclk    APB write
``apb_paddr[11:0]``         in    apb_pclk    byte address; bits 1:0 are ignored
``apb_pwdata[31:0]``        in    apb_pclk    write data
``apb_prdata[31:0]``        out   apb_pclk    read data
``apb_pready``              out   apb_pclk    transfer complete
``apb_pslverr``             out   apb_pclk    transfer refused, with ``apb_pready``
``test_mode``               in    static      1 in ``shift``
``scan_en``                 in    core_clk    scan shift enable
``scan_in[7:0]``            in    core_clk    chains 0 to 3 are the top's, 4 to 7 run
                                              through lanes 0 to 3
``scan_out[7:0]``           out   core_clk    chain outputs
==========================  ====  ==========  =================================================

``P`` is 0, 1 or 2. A beam port takes one sample on every rising edge of its
``rxP_clk``. A stream gives at most one sample per two core cycles. While
``chanP_valid`` is 0, ``chanP_i``, ``chanP_q`` and ``chanP_frame`` are 0. The
32 samples of an output frame are bins 0 to 31 of one FFT, in consecutive
slots, and the three streams carry the same frame in the same cycle.

Register file
=============

The register file is an APB3 slave. Registers at 0x000 to 0x008 live in the
APB domain and complete with no wait state. Registers at 0x100 to 0x130 live
in the core domain. An access to them crosses by a request and acknowledge
handshake and completes after a few APB cycles. An access to any other
address (0x00C to 0x0FF and 0x134 to 0xFFF) completes at once with
``apb_pslverr``, reads 0 and has no effect. Reserved bits read 0 and ignore
writes. A write to ``ID``, ``CORE_STATE`` or ``STATUS`` completes without
``apb_pslverr`` and has no effect.

Changes in release 1.2
----------------------

===================  ============================================================
Register             Change
===================  ============================================================
``ID``               reads 0x43484E02 (0x43484E01 in release 1.1)
``CTRL``             bit 2 ``hold`` keeps the rotation on one port
``SHADOW_MISMATCH``  counts only while ``SHADOW_FRAMES`` is below 0xFFFFFFFF
``SHADOW_FRAMES``    new at 0x130, the number of frames compared in rotation
address 0x130        now mapped, and refusal starts at 0x134
===================  ============================================================

Software written for release 1.1 that writes 0 to ``CTRL`` bit 2 sees the
release 1.1 behaviour. The bit was reserved in release 1.1, so a write of 1
there used to have no effect and now holds the rotation.

Release 1.3
-----------

Release 1.3 keeps release 1.2's registers, access behaviour and ``ID``
value. Its low byte now comes from a revision code of eight pairs of tie
cells, one pair a bit, with the bit's net on the tiehi or the tielo of its
pair. A metal-only revision of the layout moves a bit from one cell of its
pair to the other and so changes what ``ID`` reads without a new base layer
(integration notes, Revision code).

Changes in release 1.4
----------------------

===================  ============================================================
Register             Change (new in release 1.4)
===================  ============================================================
``ID``               reads 0x43484E03, revision code 0x03
``STATUS``           bits 14:13 the rotation's port, read-only
===================  ============================================================

Release 1.4 is a metal-only revision of release 1.3. Bits 14:13 of
``STATUS`` were reserved and read 0 in earlier releases, so software that
masks reserved bits sees no other change.

Release 1.5 is a new layout with release 1.4's registers and ports: ``ID``
reads 0x43484E03 and every register and field is as in release 1.4.

APB domain
----------

=======  ==============  ====  ==========  ==================================================
Offset   Name            Type  Reset       Fields
=======  ==============  ====  ==========  ==================================================
0x000    ``ID``          RO    0x43484E03  block identifier: bits 31:8 0x43484E, bits 7:0
                                           the revision code, 0x03 (release 1.4; 0x02 in
                                           releases 1.2 and 1.3)
0x004    ``RESET_CTRL``  RW    0           bit 0 core soft reset; bits 3:1 link soft reset of
                                           ports 0 to 2
0x008    ``CORE_STATE``  RO    0           bit 0 the core side is out of reset and accepts
                                           accesses; falls within 2 APB cycles after the
                                           core reset asserts
=======  ==============  ====  ==========  ==================================================

``RESET_CTRL`` is reset by ``apb_presetn`` only. A write takes effect at the
edge that ends its setup phase. A soft reset stays asserted as long as its bit
is 1.

Core domain
-----------

These registers are reset by ``rst_n`` and by the core soft reset.

=======  ===================  ====  =====  ===========================================
Offset   Name                 Type  Reset  Fields
=======  ===================  ====  =====  ===========================================
0x100    ``CTRL``             RW    0      bit 0 ``run``; bit 1 ``rotate``; bit 2
                                           ``hold`` (release 1.2)
0x104    ``STATUS``           RO    0x930  bit 0 acquired; bits 3:1 ports 0 to 2
                                           admitted (bit 1 + p); bits 5:4 spare lane;
                                           bits 7:6, 9:8, 11:10 lane of stream 0, 1,
                                           2; bit 12 running; bits 14:13 rotation
                                           port (release 1.4)
0x108    ``REMAP``            RW    0      write: bits 1:0 port, bit 8 ``start``,
                                           bit 9 ``force``; read: bits 1:0 port, bits
                                           6:4 state, bit 8 busy, bit 9 ``failed``,
                                           bit 10 ``done``
0x10C    ``COEF_ADDR``        RW    0      bits 5:0 coefficient word address
0x110    ``COEF_DATA0``       RW    0      data bits 31:0 of the word to load
0x114    ``COEF_DATA1``       RW    0      bits 15:0 data bits 47:32; a write loads the
                                           word
0x118    ``INJECT0``          RW    0      codeword bits 31:0 to flip on load
0x11C    ``INJECT1``          RW    0      bits 22:0 codeword bits 54:32 to flip
0x120    ``ECC_SINGLE``       RO    0      bits 15:0 corrected events, saturating; a
                                           write clears
0x124    ``ECC_DOUBLE``       RO    0      bits 15:0 uncorrectable events, saturating;
                                           bits 21:16 last address; bit 31 any; a write
                                           clears every field
0x128    ``ALIGN_LOST``       RO    0      bits 7:0, 15:8, 23:16 drops of port 0, 1, 2,
                                           saturating; a write clears
0x12C    ``SHADOW_MISMATCH``  RO    0      bits 15:0 frames that disagreed, saturating;
                                           bits 17:16 last port; a write clears every
                                           field; both
                                           fields hold while ``SHADOW_FRAMES`` reads
                                           0xFFFFFFFF (release 1.2)
0x130    ``SHADOW_FRAMES``    RO    0      bits 31:0 frames compared in rotation,
                                           saturating; a write clears (release 1.2)
=======  ===================  ====  =====  ===========================================

``run`` takes effect at the next frame boundary of the branch index. While it
is 0, every lane gets samples flagged invalid and the coefficient macro is
free for loads. ``STATUS.running`` shows the state in force.

A write to ``COEF_DATA1`` stores bits 15:0, encodes ``{COEF_DATA1[15:0],
COEF_DATA0}`` with its check bits, XORs ``{INJECT1[22:0], INJECT0}`` into the
codeword, writes it at ``COEF_ADDR`` and then adds 1 to ``COEF_ADDR``
(modulo 64).

The remap states read in ``REMAP`` bits 6:4 are 0 idle, 1 rotation fill,
2 rotation compare, 3 remap fill, 4 remap compare. ``busy`` is 1 in states 3
and 4. ``failed`` and ``done`` are cleared by a write with ``start``.

Rotation and hold
-----------------

While ``rotate`` is 1 and no remap runs, the spare lane shadows ports 0, 1
and 2 in turn. For each port it fills for ``TAPS + 4`` output frame
boundaries (state 1), compares one output frame (state 2) and moves to the
next port. The decision to move is taken at the end of each compared frame,
and ``hold`` is read there only. While ``hold`` is 1 the rotation stays on its
port and compares every output frame after the fill (release 1.2).

=========================================  ==================  ==============================  ============================
Event                                      States              Spare lane                      Frames counted
=========================================  ==================  ==============================  ============================
``rotate`` set, ``hold`` 0                 1 for ``TAPS + 4``  each port in turn               one frame per port
                                           frames, 2 for one
                                           frame, then 1 for
                                           the next port
``hold`` set during a fill                 1 to the end of     stays on the port being         every frame from the end
                                           the fill, then 2    filled                          of the fill
                                           from then on
``hold`` set in state 2                    2 from then on      stays on the port being         every frame
                                                               compared
``hold`` set while ``rotate`` is 0         0                   selects no port                 none, and the hold acts
                                                                                               from the first compare
                                                                                               after ``rotate`` is set
``hold`` cleared while held                2 to the end of     moves to the next port          the frame in progress, then
                                           the frame in                                        one frame per port
                                           progress, then 1
``rotate`` cleared while held              0 at once           selects no port, and the        none, the frame in progress
                                                               rotation keeps its port         included
``rotate`` set again, ``hold`` still 1     1, then 2 from      the port that was held          every frame from the end
                                           then on                                             of the fill
remap requested while held (``start``)     3, 4 until the      the remap's port; afterwards    none until the rotation's
                                           switch or failure,  the spare, which is the         fill ends, then every frame
                                           then 1, then 2      remapped port's old lane after
                                           from then on        a switch, fills the port that
                                                               was held
forced remap requested while held          3, 4 for one        as for a remap, and the switch  as for a remap
(``start`` and ``force``)                  frame, then 1,      is made without agreement
                                           then 2 from then
                                           on
``force`` alone while held                 2, unchanged        unchanged                       unchanged, and the write is
                                                                                               refused (below)
=========================================  ==================  ==============================  ============================

After a remap the sequencer passes through state 0 for one cycle. A core
reset clears ``hold`` and restarts the rotation at port 0. After a
disagreeing frame the port that the rotation shadowed reads in
``SHADOW_MISMATCH`` bits 17:16.

Rotation port
-------------

From release 1.4, ``STATUS`` bits 14:13 give the beam port that the rotation
fills or compares, and the held port while ``hold`` is 1. The field reads 0
after ``rst_n`` and after the core soft reset, which restart the rotation at
port 0. A link soft reset and ``apb_presetn`` leave it unchanged. The port
moves only at a rotation compare decision with ``hold`` at 0, from 0 to 1,
1 to 2 and 2 to 0, and the register loads at the edge that ends the
decision cycle, two core cycles before the port registers show bin 0 of the
next frame. The field keeps its value when ``rotate`` is cleared, so setting
``rotate`` again fills the same port. It also keeps its value during and
after a remap, after which the rotation fills that port again.

A ``STATUS`` read returns the port as it stands in the core cycle in which
the core side takes the access. A read taken in the decision cycle therefore
returns the port that the rotation is leaving, and a read taken one cycle
later returns the new port. The APB crossing places that cycle only to within
a few core cycles of the APB transfer, so software that reads near a
decision must accept either port.

Shadow counters
---------------

Every rotation compare decision counts its frame in ``SHADOW_FRAMES`` if the
frame was active, and in ``SHADOW_MISMATCH`` if the frame disagreed. A frame
is active if any of its 32 slots holds a valid sample in the live lane or in
the spare. A frame in which both lanes are invalid throughout, as with a
dropped port or ``run`` at 0, compares equal and is not counted, so an outage
neither dilutes the rate nor shows as a clean record. Remap compares are not
counted. Both counters are reset by ``rst_n`` and the core soft reset.

``SHADOW_FRAMES`` saturates at 0xFFFFFFFF, and while it reads 0xFFFFFFFF
``SHADOW_MISMATCH`` does not count either, so the pair always gives a rate
over the same frames. A held rotation decides once a frame (465 ns), so
``SHADOW_FRAMES`` saturates after about 33 minutes of holding. Once
``SHADOW_MISMATCH`` reads 0xFFFF, the rate that it gives is a lower bound.

Accesses that meet
------------------

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
write to ``COEF_DATA1`` while ``run`` or running       ``apb_pslverr``; nothing written, ``COEF_ADDR``
                                                       unchanged
write to ``REMAP`` with ``start`` while busy           ``apb_pslverr``; no effect
write to ``REMAP`` with ``start`` and port 3           ``apb_pslverr``; no effect
write to ``REMAP`` with only ``force``, not busy       ``apb_pslverr``; no effect
write to ``REMAP`` with only ``force``, busy           accepted; the running remap switches at its next
                                                       compare decision without agreement
write to ``REMAP`` with neither ``start`` nor          accepted; no effect
``force``
write to ``REMAP`` with ``start`` during rotation      accepted; the rotation stops, the remap fills, and
                                                       the rotation resumes from its port when the remap
                                                       ends (Rotation and hold)
core-domain access while the core side is in reset     ``apb_pslverr`` at once from 2 APB cycles after
                                                       the core reset asserts; an earlier access is one
                                                       that the reset meets; no effect
core side enters reset during a core-domain access     ``apb_pslverr`` within 4 APB cycles; the access
                                                       took effect or not, and ``RESET_CTRL`` is always
                                                       reachable to end the reset; unless
                                                       ``apb_pready`` is already high, or the core side
                                                       carried the access out before the reset and its
                                                       acknowledge crosses first, when the access
                                                       completes as answered
``apb_presetn`` during a core-domain access            the transfer ends; a write took effect whole or
                                                       not at all
core-domain access in the first cycle after a core     ``apb_pslverr`` and no effect until
reset ends                                             ``CORE_STATE`` bit 0 reads 1 (at most 5 APB cycles
                                                       after the core reset synchronizer releases), then
                                                       normal completion
access in the first cycle after ``apb_presetn`` ends   ``apb_pready`` stays low until the APB domain's
                                                       synchronizer releases, 2 APB cycles later, then
                                                       normal completion
beam sample while its buffer is in reset               discarded
write to ``ECC_SINGLE`` in the cycle in which a         the write wins, and the correction is not counted
correction is counted
write to ``ECC_DOUBLE`` in the cycle in which an        the write wins, and the event is not counted
uncorrectable event is counted
write to ``ALIGN_LOST`` in the cycle in which a drop    the write wins, and the drop is not counted
is counted
write to ``SHADOW_MISMATCH`` in the cycle in which a    the write wins, and the frame is not counted
disagreeing frame is counted
write to ``SHADOW_FRAMES`` in the cycle in which a      the write wins, and the frame is not counted there,
frame is counted (release 1.2)                         though ``SHADOW_MISMATCH`` counts it if it disagreed
reads of ``SHADOW_MISMATCH`` and ``SHADOW_FRAMES``      either counter can gain the events of at most one
for a rate, in consecutive transfers (release 1.2)     frame that the other has not; with
                                                       ``SHADOW_MISMATCH`` read first, ``SHADOW_FRAMES``
                                                       holds at most one frame more
writes that clear both shadow counters, in             with ``SHADOW_FRAMES`` written first,
consecutive transfers (release 1.2)                    ``SHADOW_FRAMES`` holds at most one frame more and
                                                       ``SHADOW_MISMATCH`` never exceeds it
=====================================================  ==================================================

The order of two events in different clock domains that fall within a
synchronizer's delay of each other is free: either order can be seen.

Lane outputs
============

The lane's ports are listed in the specification (Lane ports and timing).
From the moment the lane's ``rst_n`` has acted, ``out_frame``, ``out_i`` and
``out_q`` are 0 in every cycle in which ``out_valid`` is 0, including the
cycles of the reset itself. The rule does not apply while ``test_mode`` or
``scan_en`` is 1. The rotation's shadow compare depends on it, because it
compares invalid slots bit for bit as well, and two lanes that are both invalid
must compare equal.
