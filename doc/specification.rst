=====================================
Gangway-CHN channelizer specification
=====================================

The channelizer takes three beam streams from the converter-interface block
and delivers three streams of 32 subchannels to the subchannel router. Four
identical lane partitions run a 32-branch polyphase filter and a 32-point FFT.
Three lanes are live and the fourth is a spare that shadows one live lane at a
time and takes over a port on a remap. The block is built in IHP SG13G2 with a
137.5 MHz core clock. Ports and registers are specified in the ports and
registers document, and the plan's review is kept in the design review.

Levels
======

==============  ===========  ==========================  =========================================
Level           Module       Instances                   Contents
==============  ===========  ==========================  =========================================
Top             channelizer  1                           port logic, coefficient store, switches,
                                                         remap sequencer, register file, 1 macro
Lane partition  lane         ``u_lane0`` .. ``u_lane3``  filter, FFT, reorder buffer, 3 macros
==============  ===========  ==========================  =========================================

The lane is hardened once and placed four times. It is instantiated without
parameter overrides. The number of taps per branch is the package constant
``TAPS`` in ``rtl/chn_pkg.sv``. With one 64 x 64 coefficient macro read every
cycle, ``TAPS`` can be 6 or 8. History macros per lane are
``ceil(24 * TAPS / 64)``, which is 3 for both values.

Every SRAM is an RM_IHPSG13_1P_64x64_c2_bm_bist (64 words of 64 bits, bit
mask, 784.48 x 64.36 um, pins on one long edge, 5.15 ns clock to output at the
slow corner) behind the wrapper ``sram_64x64``.

Clocks, resets and modes
========================

==========================  ===========  ===========  ======================================
Clock                       Frequency    Period       Registers
==========================  ===========  ===========  ======================================
``core_clk``                137.5 MHz    7.2727 ns    lanes, read side of the elastic
                                                      buffers, deskew, switches, coefficient
                                                      store, remap, core registers
``rx0_clk`` .. ``rx2_clk``  68.75 MHz    14.5454 ns   write side of elastic buffer 0 .. 2
``apb_pclk``                25 MHz       40 ns        APB slave and reset-control register
==========================  ===========  ===========  ======================================

From release 1.6 the block is also signed off at a 150 MHz grade, with the rx clocks at 75 MHz and the APB clock
unchanged (Release 1.6, Speed grades).

The rx clocks are frequency-locked to the core clock but have no fixed phase,
so every rx and APB crossing is asynchronous. There is no divided or generated
clock. The core runs at one sample per two cycles by a sample strobe.

Two modes are signed off. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and a clock multiplexer (``clock_mux``) at the root of
each rx and APB domain selects ``core_clk``, so that every register shifts on
the core clock pin at 40 ns. In ``shift`` the reset synchronizers are bypassed
and the SRAMs are disabled.

Resets
------

Every reset is asserted asynchronously and released through a two-stage
synchronizer (``reset_sync``) in each domain it reaches. The registers that
drive the coefficient macro or decide its writes are the exception below.

======================  ==========================================================
Reset                   What it resets
======================  ==========================================================
``rst_n`` (pin)         core domain, all rx domains, all lanes, core side of the
                        APB crossing; not the APB domain
``apb_presetn`` (pin)   APB domain alone: the APB slave, the reset-control register
                        and the APB side of the crossing
core soft reset         core domain, all lanes, the core side of the APB crossing, and
                        every elastic buffer through its unit reset below
link soft reset ``p``   elastic buffer ``p``, both sides
======================  ==========================================================

The coefficient macro keeps its contents through every reset, so a reset
needs no reload. Its enable, write enable, address and data change only in
step with ``core_clk``: the registers that drive them, and those that decide
its writes (``CTRL.run`` and running, the load registers, the injection mask,
the held correction and the read enable and address), have no asynchronous
reset. A second two-stage synchronizer of the core reset clears them at the
third ``core_clk`` edge after the core reset asserts and releases them two
edges after the rest of the core domain. A register among them that samples
the core domain in the two edges before has a cycle to settle before the macro
or another of them takes its value, as the first stage of a synchronizer has.

The soft-reset bits live in the APB domain (register ``RESET_CTRL``), so that
the write that clears them never depends on the logic they reset. They are
cleared by ``apb_presetn``.

The two sides of an elastic buffer are one reset unit. The unit reset of
buffer ``p`` is asserted by ``rst_n``, by the core soft reset or by link soft
reset ``p``. It is synchronized into both the rx and the core domain. While
either side is in reset, both pointers are held at zero, the read side shows
empty and the write side accepts no sample. The write side starts writing only
once it also sees, through a synchronizer, that the read side is out of reset.

The APB crossing has no reset of its own. Each side is reset with its
domain, and each reset reaches the other side only through a synchronizer: the
core reset reaches the APB side through the synchronizer of the core's ready
level (``CORE_STATE``), as data, and ``apb_presetn`` reaches the core side
through the request synchronizer, which the core side clears with the
coefficient macro's registers. After its reset the core side carries out a
request only once it has seen the request low.

An access to a core-side register while the core side is in reset completes
with ``apb_pslverr`` and has no effect. One that the core side's reset meets
before it is answered completes with ``apb_pslverr`` and may have taken
effect, unless the core side carried it out before the reset and its
acknowledge crosses first, when it completes as answered, with read data from
before the reset. One already answered completes as answered. No port accepts
a transfer while the logic behind it is in reset: the APB slave holds
``apb_pready`` low while the APB domain is in reset, and a beam port discards
samples while its buffer is in reset.

Each lane synchronizes its own reset input. A lane holds no free-running
state. Every counter and pipeline in it advances only on the broadcast sample
strobe and restarts on the broadcast frame marker, so the four lanes stay in
lockstep whichever cycle each leaves reset.

Sample timing
=============

A slot is two core cycles. The sample strobe is high in the first cycle of
each slot and runs from the release of the core reset without stopping. The
branch index ``b`` (0 to 31) advances once per slot. A frame is 32 samples,
branch 0 first, and the frame marker of a beam port is on its first sample.

After acquisition (below) the strobe and the branch index are common to the
three ports and the four lanes and never stop until the next core reset.

Elastic buffers
===============

Each beam port has a 16-entry buffer of 25 bits (I, Q, frame), written on
every rx cycle and read in the core domain. Pointers are 5-bit Gray counts,
each crossed by a two-stage synchronizer. Every Gray pointer bus is held to
1.0 ns of arrival spread across its bits.

The write side writes every sample unless the buffer is full as it sees it,
in which case the sample is discarded.

The read side works on the occupancy that it sees (synchronized write pointer
less read pointer):

============  ===============================================================
State         Behaviour
============  ===============================================================
wait          no read; the port's deskew line takes an empty entry each slot;
              moves to flow when the occupancy is 4 or more
flow          one read per slot, at the strobe, into the deskew line; an
              occupancy of 0 at a read moves to wait; 14 or more moves to flush
flush         one entry discarded per cycle until the occupancy is 4 or less,
              then flow; the deskew line takes empty entries meanwhile
============  ===============================================================

A retime from the deskew (Admitted ports) moves the read side to flush if the
occupancy is above 4, and to wait otherwise.

Occupancy budget
----------------

The synchronized write pointer lags by two core cycles plus up to one, which
is at most 1.5 samples. A port therefore enters flow with 4 to 6 entries
written. Because the rx clock is frequency-locked, the mean occupancy then
stays where it started, and only the phase wander of the rx clock against the
core clock moves it. The wander bound is 2 samples (29.1 ns) either way from
the phase at which the port entered flow. The occupancy then stays between 1
and 9 as the reader sees it, clear of both empty (0) and the flush level
(14). Wander beyond the bound empties or overfills the buffer. The port is then
dropped, counted in ``ALIGN_LOST`` and readmitted once it flows again. Skew
between ports is not held in the elastic buffers, but in the deskew lines.

An rx clock that stops empties its buffer and the port is dropped. The sample
taken at the last edge before the stop is written at the first edge after it,
and the port is readmitted at the first marker that then reaches its line,
which can be that sample.

Deskew
======

Each port has a deskew line in the core domain: a shift register of 16 entries
of 26 bits (a valid bit, frame, I and Q) that shifts at every strobe. The
newest entry is at age 0. The marker age of a port is the smallest age that
holds a valid entry with its frame bit set.

Acquisition
-----------

After the core reset, the deskew waits until some slot in which the smallest
marker age over the ports that have a marker is exactly 7. If all three ports
have a marker then, or if 128 slots have passed since the core reset was
released, the deskew acquires: the branch index is set to 0 in this slot and
every port whose marker age is 15 or less is admitted with its tap set to its
marker age. A port without a marker is dropped, and comes in through
readmission. The read point of 7 leaves room for a port that later returns up
to six samples later in time than the latest port at acquisition, with one
sample more for the phase of its rx clock against the core clock. A port that
returns six samples earlier than the latest port at acquisition reaches an age
of at most 14, so the line's 16 entries hold it.

Admitted ports
--------------

In every slot an admitted port's lane input is its line entry at its tap. The
port is dropped in the slot in which that entry is not valid, or its frame bit
differs from ``b == 0``. A link in reset, an empty or overfilled buffer and a
slipped marker all end this way.

A dropped port feeds zeros flagged invalid. It is readmitted in a slot with
``b == 0`` in which its line holds a valid marker at some age; its tap becomes
that age and the slot's entry is its first valid sample. A dropped port whose
line holds 16 valid entries and no marker in a slot with ``b == 0`` is
retimed: its buffer's read side returns to the flow level (Elastic buffers),
which gives the port the timing at which it first entered flow, so that its
marker falls in its line at a later slot with ``b == 0`` whatever excursion
left it outside. Each drop of an
admitted port adds one to that port's count in ``ALIGN_LOST``. A port that was
not admitted at acquisition has not been dropped and adds nothing.

Input switch
============

Each lane selects port 0, 1 or 2, or none. One port can feed two lanes. A
lane's sample input carries I, Q, a valid flag, the frame marker (``b == 0``)
and the strobe, through the same number of register stages from every port to
every lane. A lane that selects none gets zeros flagged invalid. Samples are
flagged invalid while ``CTRL.run`` is 0.

The default mapping is port ``p`` to lane ``p`` with lane 3 as the spare.

Coefficient store
=================

One 64 x 64 macro holds the prototype filter. Address ``{b, h}`` (branch
``b`` in bits 5:1, half ``h`` in bit 0) holds the coefficients of ages
``4h`` to ``4h + 3`` of branch ``b``, age ``4h + j`` in data bits
``12j + 11 : 12j``. Coefficients are 12-bit two's complement. With
``TAPS = 6`` half 1 holds ages 4 and 5 and its upper 24 data bits are zero.

Each word holds 48 data bits and 7 check bits (SEC-DED, Hamming code with an
overall parity bit) in bits 54:0; bits 63:55 are written as zero and not read.
The code is defined in ``model/channelizer_model.py`` and ``rtl/secded_encode.sv`` alike:
check bit ``k`` (0 to 5) is the even parity of the data bits whose codeword
position has bit ``k`` set, with data bits placed in ascending order at the
codeword positions 1 to 54 that are not powers of two, and check bit 6 is the
even parity of the other 54 bits. Codeword bit ``i`` of the stored word is
position ``i + 1`` for ``i`` < 54; bit 54 is the overall parity. A word with
odd overall parity whose syndrome names no codeword bit (55 to 63) counts as
uncorrectable.

While running, the macro is read in every cycle, half 0 of a branch in the
cycle before the strobe of that branch's sample at the lane ports and half 1
in the strobe cycle. The path from the macro address to the lane's
multiplier-coefficient register is exactly four edges, as in the latency table
below. Single-bit errors are corrected on the read path. The corrected word
and its address are held, and that address's next access, 64 cycles later, is
a write of the corrected word, which stores it and also goes to the lanes in
that slot. The held correction is discarded when the datapath stops or any
coefficient is loaded. A double-bit error passes the data bits as read and
records the address in ``ECC_DOUBLE``.

Each single-bit correction adds one to ``ECC_SINGLE``. Because the word is
written back, one upset is counted once while no other correction is held.
Only one correction is held at a time, so a word corrected while another is
held is counted again at each read until its own write-back: k words in error
in one frame count k(k + 1)/2 before all are written back. A correction that
is discarded before its write is counted again when the address is read next.
Each address counts at most once in ``ECC_DOUBLE`` until it is loaded again (a
flag per address). The flags are cleared by ``rst_n`` and the core soft reset.

Coefficients are loaded from the register file only while ``CTRL.run`` is 0.
A load while running is refused with ``apb_pslverr`` and writes nothing. The
error-injection mask ``INJECT`` is XORed into the 55-bit codeword of every
load while it is non-zero.

Lane
====

Lane ports and timing
---------------------

===================  =====  ===================================================
Port                 Dir    Function
===================  =====  ===================================================
``core_clk``         in     core clock
``rst_n``            in     lane reset, asynchronous, synchronized in the lane
``test_mode``        in     reset bypass and SRAM disable in ``shift``
``scan_en``          in     scan shift enable
``scan_in[1:0]``     in     scan chain inputs
``in_strobe``        in     first cycle of each slot
``in_frame``         in     branch 0 of the common branch index, with the strobe
``in_valid``         in     the sample is valid
``in_i[11:0]``       in     sample I, two's complement
``in_q[11:0]``       in     sample Q
``coef_half``        in     half index of ``coef_data``
``coef_data[47:0]``  in     coefficient half (four 12-bit values)
``out_valid``        out    one cycle per valid output sample
``out_frame``        out    with ``out_valid`` on bin 0
``out_i[15:0]``      out    bin I, zero when ``out_valid`` is 0
``out_q[15:0]``      out    bin Q, zero when ``out_valid`` is 0
``scan_out[1:0]``    out    scan chain outputs
===================  =====  ===================================================

Every lane input is registered on the lane side, and every output comes from a
register. Let cycle ``T`` be the cycle in which ``in_strobe`` is high with the
sample of branch ``b`` at the lane ports. Half 0 of branch ``b`` is at
``coef_data`` in cycle ``T + 3`` with ``coef_half`` 0, and half 1 in cycle
``T + 4`` with ``coef_half`` 1. The lane's coefficient input register is the
multiplier-coefficient register.

The lane latency ``LANE_LATENCY`` (``rtl/chn_pkg.sv``) is the number of
cycles from the cycle in which ``in_strobe`` and ``in_frame`` are high for
frame ``F`` to the cycle in which ``out_valid`` would rise for bin 0 of frame
``F``. Output sample ``k`` of a frame follows ``2k`` cycles after bin 0.

``LANE_LATENCY`` is 154 cycles. The history is read in cycle ``T + 1`` and
written in ``T + 2``, the taps are selected by age in ``T + 3`` and ``T + 4``,
the two halves are multiplied in ``T + 4`` and ``T + 5``, and the filter output
is ready 7 cycles after the strobe. The five FFT stages hold 16, 8, 4, 2 and 1
slots in their delay lines plus two pipeline slots each, 41 slots or 82 cycles.
The reorder buffer reads bin 0 once the whole frame is written, 64 cycles after
its first bin arrives, and the output register adds one cycle.

History
-------

The branch histories are held in three macros addressed by branch, as one
192-bit word of 8 taps of 24 bits (I in the low 12 bits of a tap). In each
slot the lane reads the branch's word and writes the new sample over the
oldest tap with the bit mask. The tap written in frame ``F`` is ``F mod TAPS``
by the lane's own frame count, so tap ages rotate and the filter selects by
age. The read data is registered at the macro pins.

Polyphase filter
----------------

For frame ``F`` and branch ``b``, with ``x[F][b]`` the complex input sample
and ``h[a][b]`` the coefficient of age ``a``::

    acc[F][b] = sum over a = 0 .. TAPS-1 of h[a][b] * x[F-a][b]    (I and Q apart)
    y[F][b]   = (acc[F][b] + 2^10) >> 11                          (arithmetic shift)

``acc`` needs 27 bits and ``y`` fits in 16 bits without saturation, since
``8 * 2^11 * 2^11 / 2^11 = 2^14``.

FFT
---

The filter output of each frame goes through a 32-point radix-2
decimation-in-frequency FFT in five stages, a single-path delay-feedback
pipeline. Data is 16-bit two's complement between stages. Stage ``s`` (0 to 4)
pairs ``a = z[g + n]`` and ``c = z[g + n + m]`` for each group start ``g``
(a multiple of ``2m``) and ``n`` from 0 to ``m - 1``, with ``m = 16 >> s``::

    z'[g + n]     = (a + c + 1) >> 1                                (I and Q apart)
    d             = a - c                                           (17 bits)
    p             = d * w(e),  e = n << s                           (complex, 34 bits)
    z'[g + n + m] = sat16((p + 2^14) >> 15)

The twiddle ``w(e)`` has ``round(2^14 * cos(2 pi e / 32))`` as its real part
and ``round(-2^14 * sin(2 pi e / 32))`` as its imaginary part, rounded half
away from zero, 16 bits each. ``sat16`` limits to -32768 .. 32767. After
stage 4, bin ``k`` is ``z[bitreverse5(k)]``. The result is the DFT
``X[k] = sum y[n] * exp(-2 pi j n k / 32)`` scaled by 1/32.

No legal input reaches the limits of ``sat16``. Each part of the filter output
lies between -16376 and 16384 for any coefficient set, so its complex
magnitude is at most 16384 x sqrt(2) = 23170.5. A butterfly halves the sum of
its pair, and multiplies the difference by a twiddle of magnitude at most
16384.19 (e = 2, 6, 10, 14) before the shift by 15. Neither output therefore
exceeds the larger input magnitude by more than 0.3 for the twiddle and 0.71
for the rounding. After five stages every value entering ``sat16`` lies within
23175 of zero, 9592 short of the limit. The value 23164 is reached in stage 0
with ``y[4] = 16384 + 16384j`` and ``y[20] = -16376 - 16376j``.

A 32-word reorder buffer puts the bins in natural order. The lane outputs bin
0 to 31 of a frame in 32 consecutive slots, bin 0 with ``out_frame``.

Frame validity
--------------

Output frame ``F`` is valid when the input samples of frames ``F - TAPS + 1``
to ``F`` were all valid and the branch-0 sample of frame ``F + 1`` was valid.
``out_valid`` is then high in all 32 of its slots, and otherwise low in all
32. The second condition catches a marker that is missing at branch 0 of frame
``F + 1``: the slip happened inside frame ``F``, whose samples were all
flagged valid. A drop in the middle of a frame invalidates that frame and the
``TAPS - 1`` frames after it, while earlier frames finish intact. After a
readmission a stream is invalid for ``TAPS - 1`` frames plus the lane latency.
A lane that has just left reset treats every earlier frame as invalid.

Output switch
=============

Each stream selects one lane. The path from the lane output register to the
stream's port register is exactly four edges for every lane-to-port
assignment. A stream whose lane is invalid shows ``chanP_valid`` low and zero
data.

Shadow compare and remap
========================

The shadow compare checks the spare lane's output against the output of the
lane it shadows, bit-exact over valid, frame, I and Q, in every slot.

A remap of port ``p`` (``REMAP`` register) moves the port from its lane ``k``
to the spare lane ``s``:

1. Lane ``s`` selects port ``p``, which now feeds both lanes.
2. Fill: the sequencer waits ``TAPS + 4`` output frame boundaries after the
   cycle in which the request is taken.
3. Compare: each output frame of lane ``s`` is compared with that of lane
   ``k``. The first frame that agrees in all 32 slots, with both valid, is
   followed by the switch.
4. Switch: stream ``p`` selects lane ``s`` from the next output frame
   boundary on. Lane ``k`` becomes the spare and selects no port.

Both lanes give the same samples in the same cycle, so the stream loses,
repeats or alters no sample at the switch. Without agreement within 16
compared frames the sequencer stops, keeps the old mapping, releases the spare
and sets ``REMAP.failed``. A forced switch (``REMAP.force``) switches at the
next output frame boundary after the fill, without agreement.

Between remaps, with ``CTRL.rotate`` set, the spare shadows the live ports in
turn (0, 1, 2): it selects the port, fills, compares one frame and moves on. A
frame that does not agree adds one to ``SHADOW_MISMATCH``.

Rotation hold
-------------

Release 1.2 adds ``CTRL.hold``. While ``rotate`` and ``hold`` are both 1, the
rotation stays on its port. After the fill it compares every output frame,
each disagreeing frame adds one to ``SHADOW_MISMATCH``, and it does not move
on. The sequencer stays in the rotation compare state (code 2 in ``REMAP``
bits 6:4) and the spare keeps selecting the port.

The sequencer reads ``hold`` only at a rotation compare decision, at the end
of a compared frame, where it moves to the next port if ``hold`` is 0.
Clearing ``hold`` therefore lets the rotation move on at its next compare
decision, and a ``hold`` set during a rotation fill holds the port being
filled. ``hold`` has no effect while ``rotate`` is 0 or during a remap.

Clearing ``rotate`` while held returns the sequencer to idle and the spare to
no port, as in release 1.1. The rotation keeps its port, so setting ``rotate``
again fills the same port. A remap request stops the rotation as before and
runs the remap states. Once the remap ends, by a switch or a failure, the
sequencer returns to idle and, if ``rotate`` is 1, starts a new rotation fill
of the same port on the spare, which after a switch is the remapped port's old
lane. The rotation is held again after that fill if ``hold`` is still 1.

Frame count
-----------

Beside its frame-equal flag the sequencer keeps a frame activity flag. Any
slot in which the live or the spare sample is valid sets it, and the frame's
first slot restarts it. At each rotation compare decision the sequencer raises
``mismatch_event`` for one cycle if the frame was not equal, and
``frame_event`` if it was active. The register file counts both one core cycle
later.

``SHADOW_FRAMES`` counts ``frame_event`` in 32 bits and saturates.
``SHADOW_MISMATCH`` counts ``mismatch_event``, and updates its last port, only
while ``SHADOW_FRAMES`` is below 0xFFFFFFFF, judged in the same cycle. A frame
that disagrees has a valid sample in one of the lanes, so it is always active,
and no frame counts in ``SHADOW_MISMATCH`` without counting in
``SHADOW_FRAMES``. A frame in which both lanes are invalid in every slot
compares equal, because invalid lane outputs are zero, and it counts in
neither. A remap's compare counts nowhere. Where a clearing write meets a
counted event in the same cycle, the write wins, as for every counter since
release 1.1.

A held rotation decides once a frame, every 465 ns. ``SHADOW_FRAMES`` has 32
bits because 16 bits would saturate after 30 ms of holding.

Requests that meet
------------------

=========================================  ============================================
Case                                       Outcome
=========================================  ============================================
remap requested while a remap runs         refused with ``apb_pslverr``, no effect
remap requested while the spare rotates    the rotation stops and the remap starts with
                                           a fill; the rotation resumes from its port
                                           when the remap ends
remap requested while the rotation is      as above; the rotation is held again after
held                                       its fill if ``hold`` is still 1
core soft reset or ``rst_n`` during remap  remap abandoned, default mapping restored
link soft reset of the remapped port       the compare cannot agree; the remap fails by
                                           time-out or is forced
coefficient load while running             refused with ``apb_pslverr``, no write
remap start in the cycle of a rotation     the remap goes first; the decision is not
compare decision                           taken, its frame counts nowhere, and the
                                           fill counts the output frame boundaries
                                           after that cycle
CTRL.run cleared with a correction held    the correction is discarded
``STATUS`` read in the cycle in which the  the port that the rotation leaves; a read
rotation moves on (release 1.4)            taken a cycle later gives the new port
=========================================  ============================================

Fixed latencies
===============

The requirements hold each of these paths to at most four cycles, equal in
every lane.

=========================================  =====  ===========================================
Path                                       Edges  Registers
=========================================  =====  ===========================================
coefficient read to multiplier input       4      macro address (0), read data beside the
                                                  macro (1), corrected word (2), lane entry
                                                  in the north band (3), lane coefficient
                                                  register (4)
lane output to block output                4      lane output register (0), capture south of
                                                  the lane (1), relay (2), switch (3), port
                                                  register (4)
port to lane input                         fixed  the same stages from each port to each lane
=========================================  =====  ===========================================

Every lane port is registered on the lane side, so the lane and the top each
get half of the period on a boundary path.

Clock gating
============

A register that loads on a condition is clocked through a clock gate
(``clock_gate``, the kit's ``sg13g2_slgcp_1``) whose enable is exactly the
load condition, so the register needs no feedback multiplexer. The gate's
latch is open while the clock is low, and its test enable is ORed ahead of the
latch. Every gate's test enable is ``scan_en``, so in ``shift`` every gated
register is clocked and shifts. In ``func`` ``scan_en`` is 0 and the enable
alone opens the gate. A register that loads in every cycle is never gated:
the filter's coefficient, product and accumulator registers, the history read
register and the FFT's twiddle pipeline, which take the two coefficient halves
of a slot on consecutive edges. Counters, state machines, synchronizers, Gray
pointers, reset synchronizers, single control bits and groups of fewer than 8
flip-flops keep their multiplexers.

No gate drives more than 64 flip-flops in a lane, so one driver and eight leaf
buffers of eight can clock each group. The gates are instantiated by hand and
keep their size through synthesis and layout.

=========================================  ==================  =============================  =====  ==========
Gate instances                             Clock               Enable                         Gates  Flip-flops
=========================================  ==================  =============================  =====  ==========
lane ``u_fft.g_stage[s].u_stage``          ``core_clk``        sample strobe                  43     1,447
``.g_line_gate[k].u_gate``, one per
delay line slot ``k`` (34 flip-flops);
``.u_sum_gate``, butterfly sums and
first-slot flag (33); ``.u_out_gate``,
stage output (32);
``.g_rotate.u_part_gate``, rotation
parts of stages 3 and 4 (34)
lane ``u_reorder.g_word[w].u_gate``        ``core_clk``        sample strobe and write        32     1,024
                                                               address ``w``
lane ``u_history.u_sample_gate``           ``core_clk``        sample strobe                  1      32
top ``g_port[p].u_elastic_buffer``         ``rxP_clk`` after   write of entry ``e``           48     1,200
``.g_entry[e].u_gate``                     its clock mux
top ``u_deskew.g_line[p].u_gate``          ``core_clk``        deskew decide cycle            3      1,248
top ``u_coef_store.u_held_gate``           ``core_clk``        held word load                 1      55
=========================================  ==================  =============================  =====  ==========

Each lane thus has 76 gates over 2,503 of its 3,505 flip-flops, and the top
52 gates over 2,503 of its own. The APB domain has no register of 8 bits or
more. The core-domain registers that APB writes (``COEF_DATA0``,
``COEF_DATA1`` and the two inject registers) keep their multiplexers, because
their write decode comes across the APB crossing from the APB domain's bus
address register and its path already leaves less margin than a gate's
earlier check would need.

An asynchronous reset acts whatever the gate does. A register without reset
behind a gate may hold an unknown until its group's first enable, as it did
with a multiplexer. The gate's latch is known after the first low phase of
the clock, because every enable is known once reset is asserted.

Each enable is checked against the gate's own clock pin, which sees the clock
earlier than the registers behind it, with the same uncertainty and derates
as other paths. The strobe-driven enables are one level of logic from a
register. The write enables of the reorder words, the elastic buffer entries
and the held coefficient word are the release 1.0 selects, which decode
several levels of logic from registers of the same clock. Every enable meets
its gating check with at least 1.1 ns at the slow corner (run P3). Scan chains take no gate latch. The wrapper checks in
simulation that the gated clock follows the clock while the test enable is
high, and ``tb/gate_test_tb.sv`` raises ``scan_en`` with the datapath stopped
to exercise that check at every gate.

Floorplan
=========

The die is a strip four times longer than wide, with the long edges north and
south, the converter-interface block along the north edge and the subchannel
router along the south edge.

Sizes
-----

The plan's estimate was 18,000 cells a lane and 15,000 for the top's own logic.
At an average of 19.5 um2 a cell, a lane holds 351,000 um2 of cells and
151,500 um2 of macros, which at 52% starting utilization is a core of
966,000 um2, or 1,100 x 880 um, and a first die estimate of 4,460 x 1,115 um.

The first synthesis (run L1 in ``runs/``) gave 24,863 cells and 369,600 um2 of
cells for a lane, because the kit has no flip-flop with an enable and each
enabled register bit takes a gate and an inverter. The cell area is close to
the estimate, so the outline moved less than the count. With 521,100 um2 of
cells and macros at 52%, the lane's core is 1,119.36 x 895.86 um and its die,
with one row of margin for the edge rails, 1,127.04 x 903.42 um. ``TAPS`` moves
the count by 0.5% (24,751 cells at 6 taps), since the filter multiplies four
taps a cycle whatever their number, so it stays at 8.

The top's own logic synthesized to 17,539 cells and 338,100 um2 (run T1).
Four lanes and three channels of 19.68 um give a lane row of 4,567.2 um. The
north band is sized from its cells and the coefficient macro at 52%, which
gives 147.42 um. The south band is sized by its wiring: the 144 bits of lane
output that may run the whole length, kept to 40% of the Metal3 and Metal5
tracks at the 0.48 um pitch, need 75.6 um, where its cells alone would need
24 um. The die is 4,574.88 x 1,134.00 um.

Release 1.1 keeps both outlines. With the clock gates the lane synthesizes to
19,047 cells and the top's own logic to 11,668 (run P3), so the lane's core
starts at 47% utilization instead of 52% and the bands hold less than they
were sized for.

=============  ==========  ===================================================
Region         Height      Contents
=============  ==========  ===================================================
north band     147.42 um   beam pins, elastic buffer ``p`` under the pins of
                           port ``p``, deskew and input switch, coefficient
                           macro at the centre, register file and reset
                           synchronizers at the west end, lane-entry registers
                           above each lane
lane row       903.42 um   ``u_lane0`` .. ``u_lane3`` west to east, channels of
                           20 um at most
south band     75.60 um    capture registers, relays, switch, port registers
                           under each stream's pins, shadow compare at the
                           centre
=============  ==========  ===================================================

The south band carries the lane outputs that may run the whole length, plus
selects and scan, on Metal3 and Metal5.

Release 1.3 keeps the outlines again. Its top synthesizes to 11,887 cells, of
which 16 are the revision code's tie cells, and the lane to 19,047, as in
release 1.1.

A placed cell is a standard cell of the routed level other than a fill cell
(the flow places no decap cells). SRAMs and, at the top, the lanes count at
neither stage, so the top's figures are its own logic. Antenna diodes, tie
cells and every buffer count. Spare cells, their diodes and their ties are
counted apart from the function, and so are the revision code's tie cells.

The gap is made of the cells that layout adds, less the synthesized cells
that it removes. ``flow/lib/cell_classes.py`` compares the synthesized netlist
with the final DEF and classes every cell that is in only one of them by its
instance name and master. The tables give its result on release 1.3's layout
(run P6).

=====================  ===========  ======  ======================
Level                  Synthesized  Placed  Gap
=====================  ===========  ======  ======================
lane, function         19,047       23,526  +4,479
lane, spares           0            360     +360
lane, all              19,047       23,886  +4,839
top, function          11,871       18,564  +6,693
top, revision code     16           16      0
top, spares            0            540     +540
top, all               11,887       19,120  +7,233
=====================  ===========  ======  ======================

==========================================  ======  ======================================
Lane function cells                         Count   Origin
==========================================  ======  ======================================
clock tree buffers                          +317    tree builder
clock gate drivers, branch and leaf         +418    gate subtrees of the 76 gates
buffers
rebuffering buffers and inverters           +2,627  timing-driven global placement
slew, load, fanout and length repair        +161    design rule repair at placement and
buffers                                             after chain stitching
hold buffers                                +873    hold repair after the tree, on global
                                                    routes and in the routed hold ECO
tie cells                                   +412    one for each tied SRAM pin, and
                                                    registers without reset
port buffers                                +111    77 inputs, 34 outputs
scan hop and scan input buffers             +210    chain stitching
antenna diode                               +1      antenna repair
cells of rebuilt logic cones                +300    setup repair after the tree
synthesized cells of those cones            -206
synthesized buffers and inverters removed   -745    repair
gap                                         +4,479
==========================================  ======  ======================================

==========================================  ======  ======================================
Top function cells                          Count   Origin
==========================================  ======  ======================================
clock tree buffers                          +577    tree builder, under the core taps and
                                                    the rx and APB clock muxes
clock trunk, branches, taps and shift       +36     clock script
feeds
clock latency matching buffers              +44     matching at placement, on global
                                                    routes and on the routed layout
clock gate copies                           +18     six more of each deskew line's gate
clock gate drivers, branch and leaf         +455    gate subtrees of the 70 gates, no
buffers                                             leaf over 150 um
rebuffering buffers and inverters           +899    setup repair after the trees
slew, load, fanout and length repair        +2,578  design rule repair at placement,
buffers                                             after chain stitching and on long nets
                                                    before routing
hold buffers and delay cells                +1,137  hold repair after the trees, on global
                                                    routes and in the routed ECO
tie cells                                   +681    reset pins of registers without reset,
                                                    up to eight a tie, one for each SRAM
                                                    pin, lockup latch resets
port buffers                                +262    122 inputs, 140 outputs
repeaters from scan inputs to lanes         +29     ``scan_in[4..7]``, at most 500 um
                                                    apart
scan lockup latches                         +4      chain stitching
scan hop and scan input buffers             +180    chain stitching
antenna diodes                              +324    one beside each input pin of a lane,
                                                    ``core_clk`` not among them
cells of rebuilt logic cones                +170    setup repair after the trees
synthesized cells of those cones            -97
synthesized buffers and inverters removed   -603    repair
synthesized tie merged into a neighbour     -1      repair
gap                                         +6,693
==========================================  ======  ======================================

==========================================  ======  ======  ======================================
Spare cells                                 Lane    Top     Cells
==========================================  ======  ======  ======================================
spare gates and flops                       +240    +360    12 a cluster
spare antenna diodes                        +40     +60     2 a cluster
spare tie cells                             +80     +120    3 tielo and 1 tiehi a cluster
all                                         +360    +540    18 a cluster
==========================================  ======  ======  ======================================

Repair and the clock trees make most of the gap. The block places 114,664
cells (4 x 23,886 + 19,120), of which 1,980 are spares (4 x 360 + 540, 1.7%)
and 16 the revision code, against the requirements' figure of about 87,000
placed cells; its function alone places 112,668 (4 x 23,526 + 18,564). At
synthesis it has 88,075 cells (4 x 19,047 + 11,887). Release 1.1 placed 23,114
cells a lane and 18,373 at the top (run P3), and release 1.2's top 18,799
(run P4).

Release 1.5 takes out cells at their causes (Release 1.5). Its gap by class, on
the release run P9's layouts, stands beside release 1.4's on run R5's, which
rebuilt release 1.4 from its commit and gave run P7's layouts again. The top's
synthesized netlist differs from release 1.4's by ten cells, because the top's
synthesis reads the lane's timing view, which the new lane changes.

=============================================  =========  =========  =========  =========
Class (function cells)                         Lane 1.4   Lane 1.5   Top 1.4    Top 1.5  
=============================================  =========  =========  =========  =========
synthesized                                       19,047     19,047     11,871     11,881
clock gate drivers, branch and leaf buffers         +418       +418       +455       +454
clock tree buffers                                  +317       +354       +577       +578
rebuffering buffers and inverters                 +2,627          0       +899       +864
slew, load, fanout and length repair buffers        +161     +1,289     +2,578     +2,363
cells of rebuilt logic cones                        +300        +77       +170          0
hold buffers and delay cells                        +873       +185     +1,137       +325
port buffers                                        +111       +111       +262       +262
scan hop and scan port buffers                      +210       +128       +180        +84
tie cells                                           +412       +526       +681       +501
antenna diodes                                        +1         +1       +324          0
synthesized buffers and inverters removed           -745       -548       -244       -759
synthesized cells of rebuilt cones                  -206        -85       -456          0
scan enable tree buffers                               0       +590          0       +460
synthesized tie cells merged into a neighbour          0         -2         -1         -2
clock gate copies                                      0          0        +18        +18
clock latency matching buffers                         0          0        +44        +41
clock trunk, branches, taps and shift feeds            0          0        +36        +36
repeaters from ports to lanes                          0          0        +29        +29
scan lockup latches                                    0          0         +4         +4
gap                                               +4,479     +3,044     +6,693     +5,258
placed                                            23,526     22,091     18,564     17,139
=============================================  =========  =========  =========  =========

The block places 105,503 cells of the function in release 1.5 (4 x 22,091 +
17,139), against 112,668 in release 1.4, and 107,499 with the spares (4 x
22,451 + 17,695, the top's 16 revision code cells included). The standard-cell
area, macros apart and spares included, is 410,107 um2 a lane and 425,001 um2
at the top, against 415,862 and 434,333 um2 (``flow/lib/cell_area.py``, runs
P9 and R5).

Pins
----

Beam pins of port ``p`` (``rxP_clk``, ``beamP_i``, ``beamP_q``,
``beamP_frame``) are on the north edge centred over lane ``p``, which the
delivered pin-order file records as the converter-interface block's port
positions. Stream pins of stream ``p`` are on the south edge centred under
lane ``p``. ``core_clk``, ``rst_n`` and the APB pins are on the west edge at
the height of the north band, and ``test_mode``, ``scan_en`` and the scan pins
on the west edge at the south band.

Lane pins are on Metal4. Inputs are on the north edge with the clock in the
middle, outputs on the south edge. The three history macros stand along the
lane's core edges with their pins facing the logic: one on the west edge and
one on the east edge turned upright, and one along the south edge between
them. No macro stands between a pin and the logic it feeds, because the
macros block Metal1 to Metal4.

Routing and power
-----------------

Lanes route signals on Metal1 to Metal5. Their grid is Metal5 straps over
Metal1 rails and TopMetal1 straps, which are the lane's supply pins. The south
macro's Metal4 supply stripes run north and south and Metal5 straps cross
them. The upright macros' stripes run east and west, so their grid crosses
them with TopMetal1 straps and stacked vias. The top routes signals on Metal1
to TopMetal1 and uses TopMetal2 for power only, joining the lanes' TopMetal1
pins.

The static drop limit of 3% per rail is shared as 1% for the top, down to the
lane pins, and 2% inside a lane, since the two drops add.

Clock trees
===========

``core_clk`` enters at the west end of the north band. A trunk of placed
buffers runs east to the centre of the strip and splits in a balanced tree to
the clock pin of each lane. The top's own core registers are fed from below
the centre split, so that they share the longest common path with the lanes
and OCV acts only on the branches. Their latency is matched to the lanes'
internal insertion.

The trunk runs in the lowest rows of the north band, under the coefficient
macro, with a buffer at least every 400 um. At the centre it splits east and
west to a branch point midway between the clock pins of lanes 0 and 1 and of
lanes 2 and 3, and each branch runs on to a last buffer at its lane's pin.
Beside each lane's last buffer stands a tap for the top's core registers
above and below that lane, whose tree the tree builder makes. The clock
multiplexers of the rx and APB domains read the pin itself, so that in
``shift`` their trees hang off the pin.

The lanes' slow timing views give the insertion inside a lane as the mean of
their shortest and longest clock tree paths. The flow then adds buffers ahead
of a lane's last buffer or ahead of a tap until the mean clock arrival of each
lane and of each group of top registers is within half a buffer (0.094 ns at
the slow corner) of the latest of them at the start
(``flow/channelizer/clock.tcl``). It matches again on global routes, and once
more on the routed layout, where each group is measured on an extraction by the
same extractor as sign-off's and a group early of the lanes' mean by more than
half a buffer gets buffers ahead of its tap (``flow/channelizer/eco_clock.tcl``).
The top's groups aim 0.06 ns later than the lanes there, because the lanes'
views come from their own nominal extraction. The groups must then lie within
0.1 ns of their aims.

Clock gates root their own subtrees. Each gate stands in the middle of its
registers and drives a buffer beside it (``sg13g2_buf_8``), which drives one
leaf buffer (``sg13g2_buf_4``) for each run of up to eight registers along the
longer side of the group, with a level of ``sg13g2_buf_8`` between where there
are more than eight leaves (``flow/lib/clock_subtrees.tcl``). In a lane the
tree builder then builds one tree from the clock pin over the 76 gates, the
1,002 ungated registers and the three macros, taking each gated subtree as a
fixed delay behind its gate, and a macro clock pin more than 60 ps ahead of the
registers' mean gets a delay cell. The lane's own skew must stay within its
0.2 ns share.

At the top a gate whose registers spread over more than 500 um, or number more
than 64, is copied in the layout, one copy for each run of registers along the
longer side, each on the gate's clock, enable and test enable, so that each
deskew line's gate becomes seven of 59 or 60 registers. Every gate is then a
sink of its domain's tree, the tap trees of the core domain or the rx and APB
trees, which the builder balances in the same way. On the routed layout a top
group that comes out later than the lanes' mean by more than half a buffer
becomes the aim of the routed match, and the other groups are brought to it.

==============================  ===========  =======================================
Item                            Budget       Derivation
==============================  ===========  =======================================
core insertion                  3.5 ns       aimed; limit 5.1 ns
core skew                       0.7 ns       0.25 OCV on branches + 0.2 inside a lane
                                             + 0.15 top-to-lane matching + 0.1 margin
OCV on branches                 0.25 ns      5% of about 2.5 ns of uncommon path
rx and APB skew, insertion      0.5, 2.7 ns  local trees
==============================  ===========  =======================================

Timing budgets
==============

=========================  ===================================================
Item                       Budget
=========================  ===================================================
setup uncertainty          3% of each period: 0.2182, 0.4364 and 1.2 ns; 0.2 and 0.4 ns at 150 MHz
hold uncertainty           50 ps
beam inputs                5.8 ns max, 0.8 ns min, from the rx clock
stream outputs             3.3 ns, to the core clock at the port registers
APB                        20 ns in and out
scan ports in ``shift``    20 ns in and out at 40 ns
Gray pointer buses         1.0 ns of arrival spread, ``func``, slow and fast
OCV                        5% early and late
=========================  ===================================================

Beam inputs are timed both against the mean clock arrival at their registers
and against the ``rxP_clk`` pin itself with the propagated tree, at both
corners, so that a late rx tree cannot hide a hold miss.

Scan
====

Scan flip-flops are swapped in after the floorplan and, from release 1.5, stitched
over the built clock trees (Release 1.5, Scan stitching); releases 1.0 to 1.4
stitched them by location after global placement. Each lane has two chains. The top has four chains of
its own registers and four that run through the lanes. A chain changes clock
domain only through a lockup latch and never ends on a synchronizer's first
stage. Scan ports stand in the RTL with their outputs tied low until
stitching.

=========  ================================  ===========================================
Chain      Ports                             Registers, in shift order
=========  ================================  ===========================================
lane 0     ``scan_in[0]``, ``scan_out[0]``   the west half of the lane's flops
lane 1     ``scan_in[1]``, ``scan_out[1]``   the east half
top 0      ``scan_in[0]``, ``scan_out[0]``   APB, rx0, then the westmost core flops
top 1, 2   ``scan_in[1]`` and ``[2]``        rx1 or rx2, then core flops further east
top 3      ``scan_in[3]``, ``scan_out[3]``   the eastmost core flops
top 4..7   ``scan_in[4..7]``                 both chains of lane 0 to 3 in turn
=========  ================================  ===========================================

The top's own chains are of equal length. The flops are split among the chains
by their place, and within a domain release 1.5 takes them leaf by leaf (Release
1.5, Scan stitching); releases 1.0 to 1.4 took them in rows of 15.12 um from north
to south, alternately west to east and back. A lockup latch (``sg13g2_dllrq_1``,
open while its clock is low) on the launching clock stands at each change of
domain, and a hop longer than 100 um (40 um up to release 1.4) gets a buffer
beside the flop that drives it, so that a functional net keeps its short wire.
The scan enable is a planned tree (Release 1.5, Scan enable); up to release 1.4
the design rule repair buffered it.

In ``shift`` every scan flop takes its scan input, so the functional paths into
the synchronizers' first stages capture nothing and are not timed for hold in
that mode (``constraints/channelizer.shift.sdc``). Their setup stays timed, and
the Gray pointer bound of 1.2 ns holds in ``func``.

In ``shift`` the soft-reset bits of ``RESET_CTRL`` are themselves scan cells.
Their resets are therefore gated by ``test_mode``, and only ``rst_n`` and
``apb_presetn`` reset registers in that mode.

Verification
============

The reference model (``model/``) computes every output frame from the input
frames bit-exactly by the rules above. The top-level testbench checks each
valid output frame against the model, and checks that consecutive valid frames
of a stream follow the frame timing with no loss or repeat, and that the three
streams carry the same frame index in the same cycle.

Release 1.2
===========

Release 1.2 adds the rotation hold and the frame count (Shadow compare and
remap) and changes nothing in the lanes. It is made as an ECO on the routed
top of release 1.1. The lanes, the floorplan and the top's placed and routed
layout of release 1.1 are kept, and only the change is added to them.

The RTL and the scripts of release 1.1 were left unchanged. The change was
kept as a patch of the RTL in ``eco/``, which the flow applied to a copy of the
sources before synthesizing them with release 1.1's synthesis script. An ECO script
then worked on the routed top database of release 1.1. Where a register of
release 1.1 changed, its old logic was kept and only the difference was added.
The new registers took their clock from ungated leaves of the core clock tree
and were spread over the four scan chains of the top's core domain. The ECO's
figures are in the run record of release 1.2.

Release 1.3
===========

Release 1.3 is a new layout of both levels with release 1.2's function,
registers and ``ID``. Release 1.2's patch is folded into ``rtl/`` and ``tb/``.
Both outlines, the pins, the pin order and the macro placement are release
1.2's, which ``make pins-check`` compares with release 1.2's views kept in
``flow/release12``. It adds spare cells to both levels (Spare cells) and takes
the low byte of ``ID`` from a revision code of tie cells (Revision code), so
that a later fix can be made in metal and vias alone. Release 1.4, a
metal-only ECO on release 1.3's routed top, is designed for here: its change
is mapped onto the spares in Spare cells.

Revision code
-------------

``ID`` reads 0x43484E in bits 31:8 and the revision code in bits 7:0, 0x02 in
releases 1.2 and 1.3. The ``revision_code`` wrapper in the APB slave holds one
``sg13g2_tiehi`` and one ``sg13g2_tielo`` for each bit, instantiated in its
RTL as the clock gate wrapper instantiates its cell, and the bit's net is on
one cell of its pair. Synthesis keeps all sixteen cells and their nets as
written (``SYNTH_DONT_TOUCH`` in ``flow/channelizer/channelizer.mk``), so the
read logic keeps a term for each bit: a constant written in RTL would be
folded into the read logic and leave no net to move. The layout places the
pairs side by side in one row beside the ``apb_prdata`` registers, holds them
fixed and keeps the cells and their nets dont_touch. A metal-only change moves
a bit's net from one cell of its pair to the other.

``make revision-check`` traces each bit's net from its tie cell through logic
to the ``apb_prdata`` register of its bit, and fails on a missing cell, a pair
with no or two driving cells, or a net that reaches no register of its bit or
another one. It runs on the synthesized top in CI and on the final netlist at
sign-off. The bench reads ``ID`` through the cells' models, on RTL and on the
routed netlists (``make netlist-bench``).


Spare cells
-----------

Both levels carry clusters of spare cells, so that a fix of the function can
be made with metal and vias alone. A cluster holds 18 cells:

=====================  =====  ==============================================
Cell                   Count  Use
=====================  =====  ==============================================
``sg13g2_nand2_1``     2      spare gates
``sg13g2_nor2_1``      2
``sg13g2_inv_2``       2
``sg13g2_a21oi_1``     1
``sg13g2_o21ai_1``     1
``sg13g2_mux2_1``      1
``sg13g2_xor2_1``      1
``sg13g2_buf_4``       1      spare driver for a long ECO net
``sg13g2_dfrbp_1``     1      spare flop, held in reset, on an ungated leaf
``sg13g2_antennanp``   2      unconnected diodes for a long ECO net
``sg13g2_tielo``       3      ties of the spares' inputs, eight pins each
``sg13g2_tiehi``       1      spare constant 1, output open
=====================  =====  ==============================================

Every input of a spare is tied low, data and select, and the flop's ``D`` and
``RESET_B``, and every output is open. The 24 tied pins are shared by the
three tielo cells eight a cell, the kit's fanout limit:

==================  =======================================================
Tie net             Pins
==================  =======================================================
``spare_NN_lo_0``   both inputs of the two nand2 and the two nor2
``spare_NN_lo_1``   the inputs of the two inv_2, the a21oi and the o21ai
``spare_NN_lo_2``   the mux2, the xor2, the buf_4, the flop's ``D`` and
                    ``RESET_B``
==================  =======================================================

The cells are named ``spare_NN_KIND``. ``flow/lib/spares.tcl`` builds the
clusters in the placement stage, after global placement and before port
buffering, repair and the clock trees, at legal sites on a grid that it finds
from the rows, the core and the macros of the placed level. Each cluster
takes three rows of 16.8 um and is held fixed. The combinational spares, the
diodes, the ties and the tie nets are dont_touch, so no repair, resizing or
buffer removal touches them. The flop is not, because the tree builder stops
at a dont_touch sink: its clock pin joins the core clock port's net before the
trees, so the tree puts it on an ungated leaf, and as a plain flop made after
the scan swap it joins no chain and is left out of the scan target. The
placement, tree and routing stages check that every spare and tie net is as
built.

=======  ==========================================  ========  =====  ======
Level    Grid                                        Clusters  Cells  Flops
=======  ==========================================  ========  =====  ======
lane     5 x 4 over the core, about 223 um apart     20        360    20
         in x and in y
top      15 along each band, 304 um apart            30        540    30
block    four lanes and the top                      110       1,980  110
=======  ==========================================  ========  =====  ======

No spare stands in a lane channel at the top, or within 40 um of a history
macro's pin edge in a lane, where the macros' pin escapes crowd the rows. The
floorplan checks (``make lane-check-place``, ``make channelizer-check-place``)
hold every placed level to these rules, each seen failing on an edited DEF:
the number of whole clusters and their cells; every logic cell within 250 um
(Manhattan) of a whole cluster's box; no spare in a forbidden region; every
tie cell of the level, spare or not, driving eight pins at most. After the
trees, ``make lane-check-cts`` and ``make channelizer-check-cts`` trace every
spare flop's clock to ``core_clk`` past no clock gate, and the clock skew
checks hold each spare flop within 0.010 ns of the arrivals of the other
sinks of its leaf. The counts and distances hold for the full layout of
release 1.3; an ECO that takes spares leaves some clusters no longer whole.

An ECO takes a spare by moving the spare's inputs from their tie net to the
nets of the change, connecting its output, and routing only the nets whose
pins changed. A tie net that loses all its pins is left with its tie cell. A
net long enough to break the antenna rules at a spare input gets a diode of
the same cluster beside the input, since a metal-only change can add no cell.
Taking the flop changes no clock net: its reset and data move off the tie.

Release 1.4 on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 puts the rotation's port on ``STATUS`` bits 14:13 and makes ``ID`` read 0x43484E03, with metal and vias
only. Each bit takes a buffer in the south band beside the remap sequencer, a wire up the channel between lanes 0 and 1
and along the north band, and an AND-OR term at the read data registers at the west end of the north band. The mapping
is made on release 1.3's routed top with its 30 spare clusters. Generated names change between runs.

Read path
^^^^^^^^^

Each read data register (``u_core_registers.bus_read_data[N]$_DFFE_PP0P_``) keeps its value while no access is pending
and loads the read term on a read. The term of bit 13 is the nand4 output ``_05185_`` (``_12439_``) on ``A1`` of the
a22oi ``_12440_`` in front of the register. That of bit 14 is ``net27128``, which the buffer ``load_slew27618`` makes of
the nand4 output ``_05194_`` (``_12448_``), on ``_12449_/A1``. Each term has that pin as its single load and is 0 on a
``STATUS`` read, so an OR with ``STATUS & rotation_port`` leaves every other read as it was. The decode of word 1 exists
twice. ``_05111_`` (nor2 ``_12365_``, six loads) feeds bits 7 to 12, the ``running`` term among them (``_12426_/A1``),
and ``_01850_`` (and2 ``_09104_``, three loads) feeds bits 0 to 6, five of them through its buffered copy ``net22630``.
The new terms take ``_01850_`` and need no decode gate. With two pins and 190 um more the nor2's edge would reach
0.96 ns, the and2's only 0.38 ns. Both port registers (``u_remap_sequencer.rotation_port[0]$_DFFE_PP0P_`` and ``[1]``)
sit on leaf 4 of ``clock_top1`` and drive sequencer gates, a buf_1 and the scan chain.

=====================  ================  ====================================================
Cell                   Centre (um)       Nearest clusters, Manhattan distance to the centre
=====================  ================  ====================================================
``bus_read_data[13]``  (225.4, 1041.4)   15 at 83.1 um, 16 at 249.4 um
``bus_read_data[14]``  (223.4, 1011.2)   15 at 111.4 um, 16 at 281.6 um
``_09104_``            (333.8, 1037.6)   16 at 144.7 um, 15 at 195.3 um
``rotation_port[0]``   (1175.3, 54.8)    03 at 121.7 um, 04 at 215.0 um, 02 at 426.4 um
``rotation_port[1]``   (1170.5, 58.6)    03 at 120.6 um, 04 at 223.6 um, 02 at 425.4 um
=====================  ================  ====================================================

Cells of the change
^^^^^^^^^^^^^^^^^^^

Cluster 15 has one a21oi, so bit 13 takes it with an inverter and bit 14 takes the NAND-NAND form
``nand(nand(STATUS, port), not old)`` with both nand2 and the second inv_2, and cluster 16 stays whole. The mux2 could
replace one term, as both old terms are 0 at ``STATUS``, but would depend on that. A cluster has one buf_4, so bit 0
starts at cluster 03 (115 um input wire) and bit 1 at cluster 04 (228 um). The other pairing saves 10 um of wire but
loads ``rotation_port[0]``, which starts the sequencer's tightest path, with the longer one.

===  ====================  =============================================================  =================
Bit  Spare                 Pins                                                           Tie net it leaves
===  ====================  =============================================================  =================
13   ``spare_03_buf``      A ``rotation_port[0]``, X ``eco_rotation_port_0``              ``spare_03_lo_2``
13   ``spare_15_a21oi``    A1 ``_01850_``, A2 ``eco_rotation_port_0``, B1 ``_05185_``,    ``spare_15_lo_1``
                           Y ``eco_status_13_n``
13   ``spare_15_inv_0``    A ``eco_status_13_n``, Y ``eco_status_13`` to ``_12440_/A1``   ``spare_15_lo_1``
13   ``spare_15_diode_0``  A ``eco_rotation_port_0``                                      none
14   ``spare_04_buf``      A ``rotation_port[1]``, X ``eco_rotation_port_1``              ``spare_04_lo_2``
14   ``spare_15_nand2_0``  A ``_01850_``, B ``eco_rotation_port_1``, Y ``eco_term_14_n``  ``spare_15_lo_0``
14   ``spare_15_inv_1``    A ``net27128``, Y ``eco_old_14_n``                             ``spare_15_lo_1``
14   ``spare_15_nand2_1``  A ``eco_term_14_n``, B ``eco_old_14_n``, Y ``eco_status_14``   ``spare_15_lo_0``
                           to ``_12449_/A1``
14   ``spare_15_diode_1``  A ``eco_rotation_port_1``                                      none
===  ====================  =============================================================  =================

``_12440_/A1`` and ``_12449_/A1`` leave ``_05185_`` and ``net27128``, which then reach only the new cells. Evaluated
over 64 words with random register values, the changed cones return ``rotation_port`` on 200 ``STATUS`` reads and the
old value in 102,200 other cases. ``ID`` uses no spare. The net ``u_apb_slave.u_revision_code.code[0]`` (one load,
``_12220_/B``) moves from ``g_bit[0].u_lo/L_LO`` to the abutting ``g_bit[0].u_hi/L_HI`` at x = 149 um.

Wires and antennas
^^^^^^^^^^^^^^^^^^

The lane row spans y = 79.38 to 982.80 um. The channel at x = 1130.88 to 1150.56 um (lanes 0 and 1) carries 17 signal
wires on Metal2 and 22 on Metal4 at mid-height, of about 41 tracks a layer, and a scan input net beside the power
stripes on TopMetal1. ``eco_rotation_port_0`` runs 66 um east from ``spare_03``, climbs the channel (1013 um) and runs
977 um west, 2.06 mm in all. ``eco_rotation_port_1`` runs 239 um west from ``spare_04``, climbs the same channel and
runs 991 um west, 2.24 mm in all. The other new wires are below 0.25 mm, the longest being ``net27128`` (232 um).

A north-band run on Metal3 (0.20 um wide) with the climb on Metal4 hangs on the spare input alone at Metal3, with a
ratio of 977 x 0.20 / 0.2418 = 808 for bit 13 (a21oi ``A2``) and 991 x 0.20 / 0.2418 = 820 for bit 14 (nand2 ``B``),
against the Metal3 ``ANTENNACUMAREARATIO`` of 200. A ``sg13g2_antennanp`` adds 2.0154 um² of diffusion, which lifts the
limit (``ANTENNACUMDIFFAREARATIO``) to about 40,300, far above the 1855 of the longer net on one layer. ``diode_0``
joins 9.5 um from the a21oi and ``diode_1`` 21 um from ``nand2_0``, each by a Metal1 or Metal2 stub. A Metal5 run that
drops beside the input would also pass on the buffer's 1.4136 um² output diffusion, but depends on the router's layers.
Left on the buffer input alone (0.3146 um²), the 228 um net to ``spare_04_buf`` reaches 145.

Timing
^^^^^^

The new path runs from core clock to core clock (7.2727 ns, 0.2182 ns setup uncertainty). It was timed at the slow
corner (1.08 V, 125 C) with ideal clocks, the kit's layer RC in 20 sections a leg and the port registers' 49 fF loads.

====  ==============  =========  =======  =======  =============  ============  =======
Bit   Long run on     Wire (pF)  buf_4    Wire     Far-end edge   Arrival at D  Slack
====  ==============  =========  =======  =======  =============  ============  =======
13    Metal4, Metal5  0.258      0.53 ns  0.14 ns  0.50 ns        1.80 ns       4.93 ns
13    Metal3          0.359      0.56 ns  0.32 ns  0.83 ns        2.08 ns       4.65 ns
14    Metal4, Metal5  0.274      0.57 ns  0.17 ns  0.55 ns        2.01 ns       4.72 ns
14    Metal3          0.394      0.58 ns  0.42 ns  1.00 ns        2.35 ns       4.38 ns
====  ==============  =========  =======  =======  =============  ============  =======

The long runs go on Metal4 and Metal5 because on Metal3 the far-end edge exceeds the flow's 0.8 ns repair slew, though
not the library's 2.51 ns. Two inv_2 of cluster 03 in series would keep cluster 04 whole but leave a 0.88 ns edge at the
far end. Timed on the whole top with the clock trees, the routed parasitics and 5 % derating, the new paths keep 4.45 ns
(bit 13) and 4.24 ns (bit 14). The read data registers' clock arrives 0.10 ns before the sequencer's. The decode path
from the APB clock, bounded at 7.2727 ns, keeps 4.60 ns, and the worst APB path into bit 14, now through
``load_slew27618`` and two new gates, keeps 3.38 ns (3.56 ns before). The worst present path from ``rotation_port[0]``
(to ``live_sample[25]``) goes from 2.23 to 2.08 ns, or to 1.97 ns with the other pairing. On Metal3 ``_05185_`` would
reach a 0.77 ns edge and is therefore routed on Metal5 (0.43 ns). The buffered ``net27128`` reaches 0.31 ns.

After the change
^^^^^^^^^^^^^^^^

=================  ==============================  ==========================================================
Cluster            Used                            Left
=================  ==============================  ==========================================================
15 (x = 156 um)    a21oi, inv_0, inv_1, nand2_0,   nor2_0, nor2_1, o21ai, mux2, xor2, buf, flop, tiehi, with
                   nand2_1, diode_0, diode_1       4, 3 and 8 pins on ``lo_0``, ``lo_1`` and ``lo_2``
03 (x = 1070 um)   buf                             the rest, 7 pins on ``spare_03_lo_2``
04 (x = 1374 um)   buf                             the rest, 7 pins on ``spare_04_lo_2``
=================  ==============================  ==========================================================

With 30 whole clusters the farthest logic cell lies 210.8 um from one. With 27, as expected once spares are used, 867 of
the 18,580 logic cells lie more than 250 um from a whole cluster, which the floorplan's spare checks will flag. Of
these, 506 lie at the west end of the north band (x = 3.8 to 259 um, 96 registers, the farthest ``rebuffer26115`` at
505.0 um) and 361 around the sequencer (x = 1005 to 1427 um, 59 registers, ``max_length21330`` at 471.4 um).

Release 1.4
===========

Release 1.4 adds the rotation's port to ``STATUS`` (bits 14:13) and makes ``ID`` read 0x43484E03. The port is the
remap sequencer's ``rotation_port`` register: the beam port that the rotation fills or compares, the same while
held, 0 after ``rst_n`` and the core soft reset, and kept when ``rotate`` is cleared and during and after a remap.
The lanes are not touched, and the top's cells, placement, clock trees and base layers are release 1.3's. The
change is made with metal and vias alone on release 1.3's routed top, as mapped in Release 1.4 on the spares.

In release 1.4's commit (``8391fe4``) the RTL, testbench, constraints and layout scripts of release 1.3 were left
as they were, so that make still built release 1.3's databases. The change of the RTL and of the testbench was a
patch in ``eco/``, which make applied to a copy under ``build/eco/src``, synthesized with release 1.3's synthesis
script. Its netlist is what the equivalence check compared the ECO's netlist with. Release 1.5 folds the patch into
``rtl/`` and ``tb/`` and leaves the ECO's stage, patches and configuration in that commit; the scripts of
``flow/eco`` that a later metal-only change can use again (splice, antenna ratios, masks, LEF pins, cones, bench
causes) stay on main with their tests.

The ECO was a stage of the flow on release 1.3's routed top database (``flow/eco/`` in commit ``8391fe4``):

- ``rotation_port.tcl`` finds every object by query: the read data and port registers by name, each old read term
  by tracing back from its register's data pin through the read gate, the word-1 decode by tracing the read terms of
  ``STATUS`` bits 4 and 5 back to the ``spare_lane`` registers, and the spares by their cluster names, after checking
  that clusters 15, 03 and 04 are the nearest to the registers they serve. It checks that each term has one load and
  that every spare is unused, and stops with nothing written on any mismatch. It then connects the spares, moves
  the read gates' pins to the new terms and revision bit 0 to the tiehi of its pair, and removes the wires of the 18
  nets whose pins changed.
- ``route_changed.tcl`` routes those nets on Metal2 to Metal5 in a scratch session read from the edited DEF, in which
  every other net's wire is held as special wiring, so that the router cannot move it.
- ``splice_routes.py`` copies the new routes into the edited DEF, and ``finish.tcl`` makes it the ECO's database and
  reports each changed net's length and antenna ratios.

The mapping carried out in the release run P7 is the table of Release 1.4 on the spares, pin for pin. 17 nets are
routed again, and the one-pin net left on revision bit 0's tielo has no wire. The long nets carry the diodes of
cluster 15:

=========================  ========  ====================================  ===========================================
Net                        Length    Highest cumulative antenna ratio      Limit there, with the diode's diffusion
=========================  ========  ====================================  ===========================================
``eco_rotation_port_0``    2,224 um  931, Metal5, at the a21oi's ``A2``    68,580
``eco_rotation_port_1``    2,558 um  1,140, Metal5, at the nand2's ``B``   68,580
=========================  ========  ====================================  ===========================================

Both ratios exceed the kit's limit of 200 for wiring that reaches no diffusion, which the diodes lift.

Both are longer than estimated (2.06 and 2.24 mm). ``eco_rotation_port_0`` climbs the channel between lanes 0 and 1
on Metal4 (1,153 um) and runs west along the north edge of the north band on Metal5 (1,056 um).
``eco_rotation_port_1`` runs west along the south band on Metal5 (1,123 um), climbs past lane 0 on Metal2 at x = 2.4
um, between the die's west edge and the core (983 um), and reaches cluster 15 on Metal3 (415 um).

The ECO's sign-off configuration is ``signoff/channelizer_eco.toml``. Its ``[frozen]`` table starts from release
1.3's routed top and keeps ports, pins, pin order, outline, placement, base layers and the clock trees, and holds
TopVia1, TopMetal1, TopVia2 and TopMetal2, the layers that the ECO's routes do not use. Its goals are 0 cells added,
removed, moved and resized and at most 50 nets rerouted.

Release 1.5
===========

Release 1.5 is a new layout of both levels with release 1.4's function, registers, ``ID`` (0x43484E03), outlines,
LEF pins, pin order, macro places, spare clusters and revision code. Release 1.4's patches are folded into ``rtl/``
and ``tb/``, so make builds release 1.5 from the sources as they stand; release 1.4's ECO stage, its patches and its
configuration stay in release 1.4's commit ``8391fe4``. ``make pins-check`` compares both levels' pins and outlines
with release 1.2's views (``flow/release12``) and their macro and lane places with release 1.4's
(``flow/release14``, written by ``flow/lib/macro_places.py`` from release 1.4's routed DEFs of run R5).

The layout takes out the cells that release 1.4's layouts carried beyond what timing and the design rules need, at
the causes that the gap tables of Sizes give. Each change below acts at one stage and is judged there.

Placement buffering
-------------------

Release 1.4's 2,627 rebuffering buffers in a lane come from timing-driven global placement, whose own repair passes
buffer every net past the library's fanout limit of 8 and size for timing. ``flow/lib/buffer_trees.py`` groups them
by the root net that each tree hangs from (run R5, release 1.4's lane rebuilt from its commit): 628 sit on the
scan enable (3,581 loads), 573 on the tiehi net of the registers without reset and the SRAMs' tied pins (3,444
loads), 32 on the filter's strobe (160 loads), and 1,394 on 616 logic nets: 979 on nets over the fanout limit and
415 on trees of at most eight loads, which only the placer's timing and slew passes asked for. Timing needed few of
them: the lane's setup slack was +0.81 ns at placement.

Release 1.5 places with timing but without the placer's repair (``global_placement -keep_resize_below_overflow
0``), takes out the 540 buffers of the synthesized netlist beforehand (all but those next to a port), and leaves the
fanout limit to the design rule repair after placement and the setup to the repair after the trees. The scan
enable and the tie nets get trees of their own (below).

Tie cells
---------

One tie drives at most the library's 8 pins, all within a box of 120 um half perimeter, the reset pins of
registers without reset and the SRAMs' tied pins included (``flow/lib/ties.tcl``). The pins of each value are taken
in rows of 48 um, alternately west to east and back, and a group closes when it holds 8 pins, when the next pin
would take it past 120 um, or at the end of a row. A tie's wire within 120 um carries at most about 21 fF of wire
and 8 pins, far below the tie's 0.3 pF limit, and the net does not switch. The router's design rule repair parts ties
again by a rule of its own (it took release 1.4's lane to 412 ties on 409 tielo pins, one each), so the shared ties and
their nets are dont_touch and the sharing runs again after each repair. The spares' and the revision code's ties are
left as they are. 120 um gives 458 tiehi cells for the 3,447 pins of a lane against 8 pins a cell's floor of 431;
80 um gave 500 (run record P9).

Scan enable
-----------

The scan enable, which case analysis holds in both modes and no timing check sees, gets a planned tree for the
fanout limit alone (``flow/lib/fanout_tree.tcl``): leaves of ``sg13g2_buf_1`` for up to 8 flops within 80 um, then
groups of 8 buffers of ``sg13g2_buf_4`` within 300 um and ``sg13g2_buf_8`` within 800 um (1,000 at the top), and
``sg13g2_buf_16`` above. The lane's tree has 590 buffers for 3,581 loads, against 628 of release 1.4.

Long nets
---------

The top's long nets are those of the bands that run the length of the strip. The estimate's wire is 2.07 ohm/um and
0.173 fF/um (the kit's ``setRC.tcl``). At the slow corner the kit's buffers drive with about 4.36, 2.18, 1.09, 0.55
and 0.27 kohm (``sg13g2_buf_1`` to ``buf_16``, from the slope of their delay tables). The delay-optimal spacing,
``sqrt(2 R C / (r c))``, is about 200 um for every size, since drive and input capacitance scale together. A buffer
of ``sg13g2_buf_8`` keeps a 0.8 ns edge, the bound that the top's long-net repair uses, over at most 1,185 um of
wire with no load, so a repeater every 1,000 um is the longest spacing that holds the edge with eight loads; it costs
about 0.29 ns a millimetre, against 0.40 for ``buf_4`` every 600 um and 0.25 for ``buf_16`` every 1,000 um.

One attempt at planning the long nets before the design rule repair was run (run record P9, trial T6): a tree of
grouped loads for every net over 800 um, ``sg13g2_buf_4`` within 600 um, ``buf_8`` within 1,000 um and ``buf_16``
above, took 2,408 planned buffers, and the repair still added 1,690, against 2,429 from the repair alone. The top
therefore keeps the repair's own buffering of long nets, with the slew bound of 0.8 ns before routing, and the
derived repeater is not used; a trial that loosened that bound to 1.5 ns, with trial L8's lane (T11), left the top's
setup slack at +0.363 ns in the flow, against +0.486 ns. Repeaters along single long nets of few loads, one
``buf_8`` every 1,000 um, were not tried and stay open.

Hold margins
------------

Hold is repaired after the trees and on global routes only where it misses (a margin of 0.02 ns), in ``func`` with
``scan_en`` and ``test_mode`` held at 0 by the SDC, and in ``shift`` in a session of its own after the trees. The
routed hold ECO then pads each endpoint on the flow's extraction to the margin that its class needs at sign-off,
one mode a session. The margins come from pairs of the flow's and sign-off's hold slack at the fast corner at every
endpoint that sign-off puts under 0.2 ns, on release 1.4's layouts rebuilt in run R5 (``flow/lib/hold_endpoints.tcl``
and ``flow/lib/hold_correlation.py``):

=====================================  ======  ==============  ==============  ==========================
Class                                  Pairs   Mean, sign-off  Least           Margin for +0.05 ns at
                                               less flow                       sign-off
=====================================  ======  ==============  ==============  ==========================
lane, history SRAMs' data inputs       41      -0.048 ns       -0.069 ns       0.119 ns
lane, history SRAMs' other inputs      25      -0.033 ns       -0.036 ns       0.086 ns
lane, scan inputs of flops             2,458   -0.003 ns       -0.017 ns       0.067 ns
lane, data inputs of flops             978     -0.003 ns       -0.014 ns       0.064 ns
top, scan inputs of flops              3,068   -0.002 ns       -0.016 ns       0.066 ns
top, data inputs of flops              1,200   -0.002 ns       -0.025 ns       0.075 ns
=====================================  ======  ==============  ==============  ==========================

The lane's ECO margin is 0.07 ns, and 0.125 ns at the history SRAMs, which the flow gives by raising the hold
uncertainty at their clock pins in its own sessions, so that every input of the SRAMs is padded to it. The top's
margin is 0.075 ns in both modes, and 0.15 ns in shift at the APB outputs: flat timing with the lanes' netlists
counts the output budgets from a mean clock arrival 0.107 ns later than the top's own timing over the lanes' views
does, which left those outputs at -0.001 ns flat against +0.106 ns at the top in run P8; with the port margin they
keep +0.120 ns flat (run P9). Shift mode pairs alike (the same least differences). Delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``) serve hold repair at both levels, since one of them gives the delay that
takes several buffers, as in front of the SRAMs.

Scan stitching
--------------

The chains are stitched after the clock trees are built, with the same chains and domains as before. Within a chain
the flops of one leaf net follow one another, and the leaves of one feed (the net ahead of their drivers) too:
the chain starts at the feed whose flops' centre is nearest the serpentine's first flop and goes each time to the
nearest feed not yet taken, inside a feed from leaf to nearest leaf and inside a leaf from flop to nearest flop
(``scan_order`` in ``flow/lib/scan_stitch.tcl``). A lockup latch stands where a chain changes clock domain, as
before. A hop longer than 100 um gets a buffer beside the flop that drives it. ``flow/lib/scan_leaves.py`` counts
the hops by the leaves of their two flops on the routed layout (run record P9).

Clock routing
-------------

The core clock's port net, the trunk, its branches and feeds to the lanes and the taps, and the tap trees' root
nets at the top, and the port and root nets in a lane, route with a rule of twice each layer's spacing
(``clock_ndr_nets``, ``flow/lib/route.tcl``), so that no signal wire takes the track beside them. Nets that the tree
builder gave its own rule (``CTS_NDR_0``, 0.44 to 0.56 um on Metal1 to Metal5) keep it.

Antenna diodes at the lanes' inputs
-----------------------------------

Release 1.4 put a diode beside each of the 324 input pins of the lanes, because a lane's view was taken to carry no
gate area. The lane's view from the layout tool gives every input pin its gate area and its partial metal areas
inside the lane (``ANTENNAGATEAREA``, ``ANTENNAPARTIALMETALAREA``, 82 inputs of 82 in run P9), so the antenna repair
after global routing and the routed check judge each top net with the gates it reaches inside a lane. Release 1.5
puts no diode there beforehand and keeps what the repair adds (run record P9).

Cell sizes
----------

Area and power recovery by the layout tool's ``repair_timing -recover_power`` was tried after the trees at both
levels (run record P9). In a lane, a setup margin that keeps sign-off's +0.30 ns (0.45 ns on the placement) changed
nothing, and 0.15 ns saved 1,771 um2 (0.4%) but the lane's new views then cost the top 553 more hold cells. At the
top, 0.3 ns took out 573 buffers and added 200, but the design rule repair after it cost 1.3 ns of setup that the
repair on global routes bought back with more cells than it had saved. No recovery stage is kept.

Release 1.6
===========

Release 1.6 is one new layout of both levels, built and repaired against the 150 MHz speed grade and signed off at
150 MHz and at 137.5 MHz on the same GDS and netlists. At 137.5 MHz it is a drop-in replacement for release 1.5:
the same function cycle for cycle at the ports, register map, ``ID`` (0x43484E03), outlines, LEF pins, pin order,
macro places, spare clusters and revision code.

Speed grades
------------

===========================  ===========================  ===========================
Clock                        137.5 MHz grade              150 MHz grade
===========================  ===========================  ===========================
``core_clk``                 7.2727 ns, setup 0.2182 ns   6.6667 ns, setup 0.2 ns
``rx0_clk`` to ``rx2_clk``   14.5454 ns, setup 0.4364 ns  13.3333 ns, setup 0.4 ns
``apb_pclk``, ``shift``      40 ns, setup 1.2 ns          40 ns, setup 1.2 ns
===========================  ===========================  ===========================

Port budgets are absolute and the same at both grades, as are the hold uncertainty, OCV, the Gray pointer spread
and its 1.2 ns bound, the skew and insertion limits and the hold margins by class. The crossing bounds of one
period of the faster clock and the resets' settling bound take the grade's core period, and the APB to rx bound its
rx period. A lane port keeps half the core period on each side.

The functional constraints take the grade from four variables, ``CORE_PERIOD``, ``CORE_UNCERTAINTY``,
``RX_PERIOD`` and ``RX_UNCERTAINTY``, and stop when one is missing. The sign-off configurations ``lane`` and
``channelizer`` set them in their ``func`` mode at 137.5 MHz, ``lane_150`` and ``channelizer_150`` at 150 MHz, and
every layout session gets the 150 MHz values from the Makefile. The 150 MHz configurations read
``designs/lane_150.json`` and ``designs/channelizer_150.json``, which ``flow/lib/grade_designs.py`` writes from the
137.5 MHz ones with the clocks' periods changed, so that their bench runs take ``+period_ns=6.6667``.
``channelizer_150`` reads the lanes' power and verdict from ``lane_150``'s run. The lane's Liberty views are written
at 150 MHz and serve both grades. They differ from views at 137.5 MHz only in the ``minimum_period`` of ``core_clk``
(5.965 ns against 5.983 ns on release 1.6's lane), which both periods meet.

SRAM read paths
---------------

The macro's clock-to-output is 5.15 ns at the slow corner, so a read leaves about 0.9 ns at 150 MHz for the wire,
the capture register's setup, skew and uncertainty. On release 1.5's layout at 150 MHz the coefficient read to
``u_coef_store.word[45]`` lost 0.32 ns to skew, because its capture register stood 600 um west of the macro's pin,
on another quarter's tree, and the macro's clock pin hung on a leaf of its own tree 0.32 ns after the register.
The lane's history reads had their capture registers at the pins but their macros' clock pins 0.15 ns after them.

Two rules hold. The coefficient store's capture registers are placed just outside the halo in front of their
macro pins after global placement (``place_macro_captures`` in ``flow/lib/macro_captures.tcl``), so that the read
path carries no long wire. Every macro's clock pin is moved up its tree, a buffer level at a time, until it leads
the mean arrival of its capture registers by at least 0.1 ns, and delay cells take back a lead of more than 0.2 ns
(``lead_macro_clocks``); one level served every macro of this release. A lead of 0.1 to 0.2 ns costs the
macro's input paths that much setup, and the address and data inputs have over 4 ns to spare. It eases the hold
into the macro's inputs. In the lane the history's capture registers stay where global placement puts them, at the
pins, since placing them by rule raised the lane's balanced skew from 0.189 to 0.216 ns and more (run record P11).

Scheduled clock offsets
-----------------------

The macros' leads are the only clock offsets that the flow schedules on purpose. The skew report
(``flow/lib/clock_skew.tcl``) lists every macro clock pin with its offset from the mean of the other sinks, judges
the balanced tree's skew without them against the clock's limit (0.2 ns in a lane, 0.7 ns flat), and the skew with
them against the requirements' 0.7 ns at both levels.

Boundary hold budget
--------------------

A lane's inputs take a hold budget of 0.05 ns: the top delivers input data no earlier than 0.05 ns after the mean
clock arrival at the lane's registers, so the lane's functional constraints give its data inputs a minimum input
delay of 0.05 ns, and the lane repairs hold at its inputs against that alone. The budget is half of the top's
earliest measured arrival, +0.100 ns at ``u_lane2/in_strobe`` at the fast corner on the flow's extraction. The flat
boundary check (``make boundary-hold``, ``flow/lib/boundary_hold.tcl``) holds the top to it on the sign-off
extraction.

The top's layout reads the lane's budget views (``flow/channelizer/lane_budget``), copies of release 1.6's routed
lane views that ``make lane-budget-views`` writes, and not the views of the lane as built. Timing-driven placement,
the trees and every repair at the top follow the views they read, so with the lane's own views a lane placed at a
density of 0.62 against 0.60 moved the top's hold cells from 316 to 642; over the budget views the top stayed equal
by sha256 (run record P11, trials Y1 to Y3). The top's latency matching takes the lane's insertion as 1.02 ns, and
the lane as built must keep the insertion of its budget views within 0.06 ns at every corner (``make
lane-budget-check``), about half a matching step. The sign-off configurations time the top with the lane's own views
and the flat checks with its netlist, so a lane that leaves its budgets elsewhere fails there.

Lane clock tree
---------------

The gated subtrees of a lane hold 2,503 of its 3,528 registers and get the same cells (``sg13g2_buf_8`` drivers and
``buf_4`` leaves) whatever their span, so their delays ran from 0.50 to 0.65 ns, and the tree builder, which takes
each as a fixed delay, offsets them only by whole levels. The other 1,025 registers are thinly spread, and a cluster
diameter of 60 um gave the builder leaves of 3.6 registers. Gate leaves are now bounded at 150 um, as at the top,
and the builder's clusters at 100 um, the half perimeter within which eight neighbouring ungated registers lie at
the third quartile (86 um). Behind the built tree each gate's driver, then each gate leaf, takes the size of
``sg13g2_buf_1`` to ``buf_16`` that brings its registers' middle arrival nearest the mean of all registers
(``trim_gate_trees`` in ``flow/lib/clock_subtrees.tcl``); the gates' clock pins keep their load, so the tree above
keeps its timing. On release 1.5's placement the builder's level-4 nets were long (517 um on average
against 272 um in release 1.4), and it drove them with 40 ``sg13g2_buf_8`` where release 1.4 had ``buf_4``, which is
the lane's 0.70 mW of extra clock power.
