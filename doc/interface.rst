============================================
Gangway-CHN channelizer: ports and registers
============================================

This is what the neighbours and software see of the channelizer. Timing
budgets and the behaviour behind the ports are in ``doc/specification.rst``.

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

The register file is an APB3 slave. Registers at 0x000 to 0x0FF live in the
APB domain and complete with no wait state. Registers at 0x100 to 0x1FF live
in the core domain. An access to them crosses by a request and acknowledge
handshake and completes after a few APB cycles. An access to an unmapped
address completes at once with ``apb_pslverr``, reads 0 and has no effect.
Reserved bits read 0 and ignore writes.

APB domain
----------

=======  ==============  ====  ==========  ==================================================
Offset   Name            Type  Reset       Fields
=======  ==============  ====  ==========  ==================================================
0x000    ``ID``          RO    0x43484E01  block identifier
0x004    ``RESET_CTRL``  RW    0           bit 0 core soft reset; bits 3:1 link soft reset of
                                           ports 0 to 2
0x008    ``CORE_STATE``  RO    0           bit 0 the core side is out of reset and accepts
                                           accesses
=======  ==============  ====  ==========  ==================================================

``RESET_CTRL`` is reset by ``apb_presetn`` only. A soft reset stays asserted
as long as its bit is 1.

Core domain
-----------

These registers are reset by ``rst_n`` and by the core soft reset.

=======  ===================  ====  =====  ===========================================
Offset   Name                 Type  Reset  Fields
=======  ===================  ====  =====  ===========================================
0x100    ``CTRL``             RW    0      bit 0 ``run``; bit 1 ``rotate``
0x104    ``STATUS``           RO    0      bit 0 acquired; bits 3:1 ports admitted;
                                           bits 5:4 spare lane; bits 7:6, 9:8, 11:10
                                           lane of stream 0, 1, 2; bit 12 running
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
                                           clears
0x128    ``ALIGN_LOST``       RO    0      bits 7:0, 15:8, 23:16 drops of port 0, 1, 2,
                                           saturating; a write clears
0x12C    ``SHADOW_MISMATCH``  RO    0      bits 15:0 frames that disagreed, saturating;
                                           bits 17:16 last port; a write clears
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
write to ``REMAP`` with ``start`` during rotation      accepted; the rotation stops and the remap fills
core-domain access while the core side is in reset     ``apb_pslverr`` at once; no effect
core side enters reset during a core-domain access     ``apb_pslverr`` within 4 APB cycles; the access
                                                       took effect or not, and ``RESET_CTRL`` is always
                                                       reachable to end the reset
core-domain access in the first cycle after a core     ``apb_pslverr`` and no effect until
reset ends                                             ``CORE_STATE`` bit 0 reads 1 (at most 5 APB cycles
                                                       after the core reset synchronizer releases), then
                                                       normal completion
access in the first cycle after ``apb_presetn`` ends   ``apb_pready`` stays low until the APB domain's
                                                       synchronizer releases, 2 APB cycles later, then
                                                       normal completion
beam sample while its buffer is in reset               discarded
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
