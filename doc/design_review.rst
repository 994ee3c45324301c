=============
Design review
=============

Each finding below is a fault, in the plan or in the block as built, shown with a failing case. The first two
tables hold the findings on the plan, before design work, and the next two those raised on the routed block at
closure and at hand-off. The next three hold the findings on the plans of releases 1.1, 1.2 and 1.3, and the last those on the plan of release 1.6, each raised
before that release's design work. The fix is in the specification unless the row says otherwise, and every figure names the
run in ``runs/`` that made it.

First review
============

====  =====================================================  ========  =====================================================  ====================================
ID    Failing case                                           Severity  Fix                                                    Covering test or run
====  =====================================================  ========  =====================================================  ====================================
R1    One side of an elastic buffer reset alone corrupts     high      Both sides of a buffer are one reset unit, released    bench runs ``test=link_reset``,
      the Gray pointers. A reset of rx1 at write pointer               only when both are out of reset. The APB crossing is   ``test=core_reset`` and
      13 while the read pointer is 10 changes three bits               one reset unit likewise.                               ``test=apb_reset``
      at once, so the core side can see 17 entries in a
      16-entry buffer. A core-only reset re-reads entries
      0 to 9. The APB crossing has the same fault.
R2    Reading all three ports together turns one link stop   high      After acquisition every admitted port is read in       bench run ``test=link_stop``
      into losses on all three streams. The others must                every slot and the branch index never stops. A port
      stall and overflow within about 7 samples.                       that fails is dropped alone, fed as invalid zeros,
                                                                       and readmitted alone at a branch-0 marker.
R3    The joint read starts with the latest port nearly      high      Each buffer starts its reads at 4 entries and skew     bench runs ``test=workload``
      empty, so a drift of one core cycle under wander                 is held in core-domain deskew lines. The wander        (wander at the bound) and
      empties it and repeats a sample.                                 bound of 2 samples either way is derived in the        ``test=wander_drop`` (beyond it)
                                                                       specification. An empty or full buffer drops the
                                                                       port, which is never read through.
R4    The two upright history macros cannot reach the        high      The upright macros' grid crosses their Metal4          the lane's whole sign-off run, L2:
      grid, because their Metal4 stripes run parallel to               stripes with TopMetal1 straps and stacked vias.        macros, grid and ir pass
      the Metal5 straps once turned.                                                                                          
R5    SEC-DED corrects but never scrubs and counts reads,    medium    A corrected word is written back at its next read      bench run ``test=coef_errors``
      so one upset saturates a counter in 30 ms and a                  slot. Single events count once because of the
      second upset in the word goes unseen.                            write-back, double events once per address. An
                                                                       injection mask flips chosen bits at load.
R6    The 0.7 ns core skew has no share for OCV; 3.5 ns of   medium    Top core registers are fed from below the centre       ``make clock-skew`` on sign-off's
      trunk and lane tree give 0.34 ns of skew from                    split. Insertion is aimed at 3.5 ns and the skew is    extraction, run P2: 0.490 ns and
      derates alone.                                                   split 0.25 OCV, 0.2 lane, 0.15 matching, 0.1 margin.   3.83 ns slow, 0.250 ns and 1.76 ns
                                                                                                                              fast; lane alone 0.187 ns
R7    A 60 um south band cannot carry the output switch:     medium    The south band is sized from its wiring, with the      global routes of runs T1 and T2:
      136 bits of lane output plus selects and scan take               lane-output buses kept to 40% of the Metal3 and        no overflow at 75.6 um; detailed
      53% of its tracks.                                               Metal5 tracks (75.6 um at the first synthesis).        route of T2 with no violation
R8    The locked cell figures are twice the estimates, so    medium    No change. The figure is a ceiling because synthesis   cell counts at first synthesis and
      the 1.5x size bar would pass a netlist far over size.            settings alone move the count by half. The planned     after the taps setting, in the
                                                                       size is held by the first synthesis count and the      README and ``runs/``
                                                                       taps setting.
R9    The plan does not place the converter-interface        low       Beam pins are centred over lanes 0 to 2 and the        floorplan check script and the
      block's port positions.                                          delivered pin-order file is the agreement with the     pin-order file
                                                                       neighbour.
====  =====================================================  ========  =====================================================  ====================================

Second review
=============

====  =====================================================  ========  =====================================================  ====================================
ID    Failing case                                           Severity  Fix                                                    Covering test or run
====  =====================================================  ========  =====================================================  ====================================
S1    Beam inputs timed only against the mean clock          high      Beam inputs are also timed against the ``rxP_clk``     the ``func`` constraints at both
      arrival hide a hold miss: with 2.0 ns of rx tree                 pin with the propagated tree at both corners, and      corners, flat in run T2 (hold
      insertion, data that changes 0.8 ns after the pin                the flow delays the data until hold is met from both   +0.091 ns at worst) and in S1
      edge reaches the register before its clock.                      references.
S2    A link that restarts six samples later than the        high      Skew is held in deskew lines of 16 entries behind      bench run ``test=link_stop``
      others misses every branch-0 slot and overflows its              the elastic buffers, with the read point at age 7,
      buffer while it waits for a marker.                              so a port that returns six samples earlier or later
                                                                       still meets branch 0.
S3    One dead link at start-up keeps all three streams      medium    Acquisition proceeds after 128 slots with the ports    bench run ``test=dead_link``
      stopped, because acquisition waits for all three                 that show markers. The others come in through
      markers.                                                         readmission.
S4    A frame damaged by a port drop can leave bins marked   medium    Validity is defined per output frame: a frame is       bench run ``test=damaged_frame``
      valid, and a missing marker damages the frame before             valid only if its history frames were all valid and
      it.                                                              the next frame's branch-0 sample was valid.
S5    A core-domain APB access during a core reset can hang  high      Soft-reset bits live in the APB domain. A core-domain  bench runs ``test=core_reset`` and
      the bus, since the write that clears the soft reset              access meeting a core reset completes with             ``test=reset_in_flight``
      can never start.                                                 ``apb_pslverr``.
S6    A pending ECC repair can overwrite a newly loaded      medium    The held correction is discarded when the datapath     bench run ``test=coef_errors``
      coefficient after a stop and reload.                             stops or any coefficient is loaded.
====  =====================================================  ========  =====================================================  ====================================

Closure findings
================

====  =====================================================  ========  =====================================================  ====================================
ID    Failing case                                           Severity  Fix                                                    Covering test or run
====  =====================================================  ========  =====================================================  ====================================
C1    The lane's mutant item stood at 25 of 30 against 26    medium    The lane's outputs are zero while ``out_valid`` is     the lane's mutant check in the main
      (run L2). A lane output bit set while ``out_valid``              low, a rule of its interface that the top asserts at   bench, runs M3 and P2: 26 of 30
      is low passed every run, because the top's output                every lane instance's ports in every cycle. The FFT    and 14 of 20
      switch masks it and no run looked at the lane's                  saturation bound is in the specification; no legal
      ports.                                                           input reaches it.
C2    The flat core skew was 0.697 ns against 0.7 ns at      high      A routed clock match measures the groups on the open   the clock group report of the route
      the slow corner with maximum RC (run S2), with the               tool's extraction of the routed layout and buffers     stage, and ``make clock-skew`` on
      top's group over lane 2 0.25 ns early: its tap's tree            the feed of an early group (run C2).                   sign-off's extraction, run P2:
      was matched on estimates that the extraction does                                                                       0.490 ns slow, 0.250 ns fast
      not bear out.
C3    The hold exception into the synchronizers' first       medium    A script proves on the stitched netlists that every    ``make sync-exception-check``, run
      stages in shift is inside one clock and had no proof:            excepted pin is a scan flop's ``D`` whose scan enable  X1 (42 pins), and run P2
      a synchronizer whose scan enable were not ``scan_en``            is ``scan_en`` through buffers and its scan input is
      would capture an untimed path.                                   driven.
C4    The grid builder reported vias it could not make:      low       No change to the grid: run P2's record shows each      grid and ir of the sign-off runs,
      two TopMetal1 to TopMetal2 vias at strap ends in the             stripe's connections, and why the two top vias         run P2
      top's channels (and Metal4 to TopMetal1 vias over                cannot stand (0.33 um of overlap).
      the lane's east history macro).
====  =====================================================  ========  =====================================================  ====================================

Hand-off findings
=================

====  =====================================================  ========  =====================================================  ====================================
ID    Failing case                                           Severity  Fix                                                    Covering test or run
====  =====================================================  ========  =====================================================  ====================================
H1    The hand-off SDCs sourced the sign-off command's       high      The hand-off SDCs are written from the final layout    ``make handoff-check``: port slack
      SDC procedures from its install folder, which chip               with the reference pins that those procedures          under the committed and the
      integration does not have, so neither mode could be              resolved, as plain SDC.                                hand-off SDCs, run P2: 0.0 ps apart
      read.
H2    The hand-off carried only a nominal extraction of the  medium    The extractions at each RC corner that sign-off and    the hand-off manifest, run P2
      top, while sign-off and the flat checks time the                 the flat checks read go into the hand-off, for both
      slow corner with maximum RC and the fast one with                levels.
      minimum RC.
H3    The kit's extra DRC rules never ran on the top: the    medium    One run of the extra rules on the release GDS of the   run D1: 862 rules, 0 markers
      configuration leaves them out, as sign-off does at               top, with its own folder and time limit.
      a release over 10,000 cells.
====  =====================================================  ========  =====================================================  ====================================

Clock gating review
===================

These findings were raised on the plan of release 1.1 before its design work.

====  =====================================================  ========  =====================================================  ====================================
ID    Failing case                                           Severity  Fix                                                    Covering test or run
====  =====================================================  ========  =====================================================  ====================================
G1    The first draft gated the filter's coefficient,        high      A gate replaces a release 1.0 feedback multiplexer     the main bench on RTL and in
      product and accumulator registers on the sample                  and takes exactly its select. Registers that load in   sign-off's gate-level runs of both
      strobe. Coefficient half 0 of a branch reaches the               every cycle (filter coefficient, product and           levels' netlists, the handover run
      multiplier register on one edge and half 1 on the                accumulator, history read, FFT twiddle pipeline) are   included, bit-exact; the latency
      next, so a strobe-gated register drops one half and              not gated. The specification lists every gate with     bench (4 cycles in every lane and
      four of eight taps take the wrong coefficients. All              its enable.                                            assignment); run P3
      four lanes fail alike, so the shadow compare still
      agrees.
G2    The draft put the gates at the first level under the   medium    A short buffered tree carries the clock from the       the sign-off clocks and electrical
      lane's clock pin and also beside their groups. About             lane pin to the gates and the ungated registers. Each  checks of both levels; the flat
      60 gates spread over the lane would hang on one                  gate stands in the middle of its registers and drives  skew check (lane alone 0.2 ns, core
      clock net of the order of 1 pF, failing slew and                 a driver and one leaf buffer for eight registers.      0.7 ns, both corners) after the
      capacitance and using up the lane's 0.2 ns skew                  Gate delay and these buffers count in the lane's       routed clock match on the new
      share before any subtree is balanced.                            insertion and the top's matched latency.               lane views; run P3
G3    The cell target gave no base, so it could not be       low       The bases are run P2's: 24,860 lane cells at           the cell and power figures of run
      judged against the change.                                       synthesis (8% fewer is 22,870), 56.8 mW a lane and     P3 beside run P2's in the README
                                                                       279.0 mW for the block.                                and the run record
G4    A mutant that ties a gate's test enable to 0 changes   low       Every gate checks in simulation that its gated clock   ``make gate-test-check``: all 356
      nothing in ``func``. The mutant check sets it aside,             follows the clock while its test enable is high, and   gates pass every edge with
      so no RTL test shows a dead test enable.                         a bench run raises ``scan_en`` with the datapath       ``scan_en`` high, and one gate held
                                                                       stopped. The scan shift simulation covers the          shut fails; the scan shift
                                                                       netlists.                                              simulation of both levels, run P3
====  =====================================================  ========  =====================================================  ====================================

Shadow diagnostics review
=========================

These findings were raised on the plan of release 1.2, the rotation hold and frame count made as an ECO on release
1.1's routed top, before its design work.

====  =====================================================  ========  =====================================================  ====================================
ID    Failing case                                           Severity  Fix                                                    Covering test or run
====  =====================================================  ========  =====================================================  ====================================
E1    A 16-bit ``SHADOW_FRAMES`` saturates after 30.5 ms of  high      ``SHADOW_FRAMES`` has 32 bits (33 minutes held), and   ``make shadow-check``: counts
      held rotation while ``SHADOW_MISMATCH`` counts on,               while it reads 0xFFFFFFFF ``SHADOW_MISMATCH`` does     deposited near the maximum stop
      so a lane that disagrees once in 1,000 frames, polled            not count either, judged in the same cycle, so the     together at saturation and count
      each second, reads 65,535 frames and about 2,148                 pair covers the same frames.                           again after the clearing writes;
      mismatches: 3.3% for 0.1%.                                                                                              runs P4 and P9
E2    Frames with no data count as compared and agreeing.    high      A decision counts only if either lane had a valid      bench runs ``test=link_reset`` and
      With the held port's link down both lanes are                    output in at least one slot of the frame (the          ``test=remap``: a link soft reset of
      invalid and compare equal, so ``SHADOW_FRAMES``                  sequencer's frame activity flag).                      the held port leaves
      reaches about 43,000 in 20 ms with no mismatch, a                                                                       ``SHADOW_FRAMES`` still, and it
      clean record for a lane never compared.                                                                                 counts again after readmission; on
                                                                                                                              RTL and in gate-level runs, run P4
E3    Replacing the fan-in cones of the changed registers    high      At a changed register the old cone stays and only the  the ``[frozen]`` figures of run P4
      from the new netlist replaces the whole core read                difference is added at its D pin: one AND-OR term a    within the ECO's targets; the
      multiplexer (213 readable bits), about 150 to 250                bit of the new register in the read data, the hold     equivalence of the ECO's netlist
      new cells and about 240 rewired nets, breaking the               term in the sequencer. Targets of 500 cells added and  with the patched RTL
      ECO's own cell and net targets through its method.               1,000 nets rerouted, with the patch's own count
                                                                       stated.
E4    A clock leaf with fanout to spare may lie below a      high      New registers go only on ungated leaves of the core    sign-off's equiv (clocks compared
      clock gate (a deskew copy, the held coefficient                  tree: the ECO script traces each leaf to the clock     by source) and the patched bench in
      word). A new register hung there is clocked only in              port and skips any behind a gate. A new leaf buffer    gate-level runs of the ECO's
      the gate's enable cycle, so a ``CTRL`` write or a                on an ungated branch would be a named frozen           netlist; the clock leaf list of
      counter clear in another cycle is lost.                          exception; none was needed.                            run P4
E5    Stitching the new flops into one chain makes it 17 or  medium    The new flops are spread over the four core-domain     ``make channelizer-scan-check``:
      more flops longer than the top's other three,                    chains, each on the chain that is shortest at that     every chain shifted from the final
      breaking the balanced chains, and a shift simulation             point; the new lengths are the ECO's scan target and   netlist with 0 mismatches and its
      that takes release 1.1's lengths fails on it.                    the shift simulation traces its chains from the        length held to the scan target; the
                                                                       ECO's netlist.                                         ECO's lengths (1,143, 1,142, 1,142,
                                                                                                                              1,142) in run P4, release 1.5's
                                                                                                                              chains (1,143, 1,143, 1,143, 1,140)
                                                                                                                              in run P9
====  =====================================================  ========  =====================================================  ====================================

Release 1.2's targets named above ran on its patched copy; from release 1.3 the function is in the main line, and
``make shadow-check`` and ``make channelizer-scan-check`` cover E1 and E5 (run P9 for release 1.5). E3 and E4 are
findings on release 1.2's ECO method and stay covered by its run P4.

Spare cells review
==================

These findings were raised on the plan of releases 1.3 and 1.4, the spare cells and revision code of a new layout
and the metal-only ECO that is to use them, before the design work of release 1.3. They keep the plan's numbers, so
S1 to S4 here are not the second review's S1 to S4; elsewhere they are cited as findings of the spare cells review.

====  =====================================================  ========  =====================================================  ====================================
ID    Failing case                                           Severity  Fix                                                    Covering test or run
====  =====================================================  ========  =====================================================  ====================================
S1    One tie cell a cluster drives all 24 tied spare        high      Three tielo cells a cluster, each driving eight        sign-off's electrical check at both
      inputs against the kit's fanout limit of 8. The ties             inputs, and a spare tiehi: 18 cells a cluster          levels, runs P6, P7 and P9; the
      are dont_touch, so repair cannot split them, and the             (specification, Spare cells, with the pins of each     floorplan check's ``tie_fanout``
      electrical check fails at every cluster of both                  tie).                                                  rule (every tie cell of the level at
      levels.                                                                                                                 eight pins or fewer, release 1.5's
                                                                                                                              shared ties included), runs P6 and
                                                                                                                              P9, and run P7 on release 1.4's top
                                                                                                                              (``make eco-spares``)
S2    A metal-only ECO net that crosses the lane row and     medium    Two unconnected antenna diodes a cluster, which the    release 1.4's antenna check (run
      runs about 1 mm along the north band hangs only on a             ECO connects beside a spare input that a long net      P7): both long nets carry a diode
      spare gate's input: a ratio of about 830 against the             reaches, or the route changes layer near the input.    of cluster 15, with ratios of 931
      kit's limit of 200. Release 1.4 can add no diode.                                                                       and 1,140 against 68,580, listed
                                                                                                                              in the record with each net's
                                                                                                                              length
S3    Release 1.4 uses the cluster at the west end of the    medium    The spare counts and distances hold for the full       the floorplan check's
      north band and clusters near the sequencer, which                layout of release 1.3; release 1.4's record lists the  ``spare_clusters`` and
      are then no longer whole, leaving register-file cells            clusters used and the spares left.                     ``spare_reach`` rules: release 1.3
      far from a whole cluster, so the ECO could not pass                                                                     in run P6; release 1.4 in run P7
      its own targets.                                                                                                        (``make eco-spares``), with the
                                                                                                                              clusters used (03, 04, 15), the
                                                                                                                              spares left and the 867 logic cells
                                                                                                                              beyond 250 um of a whole cluster
                                                                                                                              reported as figures; release 1.5,
                                                                                                                              every cluster whole again, in run P9
S4    A revision code written as an RTL constant is folded   medium    The ``revision_code`` wrapper instantiates the         ``make revision-check`` on the
      into the read logic, so the tie pairs drive nothing              sixteen tie cells in its RTL, synthesis keeps them     synthesized (CI) and final netlists:
      and a metal move changes nothing, while the                      (``SYNTH_DONT_TOUCH``) and the layout holds them       each of the eight nets reaches its
      equivalence check against the resynthesized netlist              dont_touch; each of the eight nets reaches the read    ``apb_prdata`` register, 0x02 in run
      fails.                                                           data register of its bit.                              P6 and 0x03 in run P9, and the check
                                                                                                                              fails on any other value; the locked
                                                                                                                              bench reads ``ID`` on RTL (CI) and
                                                                                                                              on the routed netlists (``make
                                                                                                                              netlist-bench``, runs P6 and P9);
                                                                                                                              release 1.4's move of bit 0 (run
                                                                                                                              P7): sign-off's equiv and rtl passed
                                                                                                                              and ``make eco-revision-check`` read
                                                                                                                              0x03 on the ECO's netlist and failed
                                                                                                                              on release 1.3's
====  =====================================================  ========  =====================================================  ====================================

Speed grade review
==================

These findings were raised on the plan of release 1.6, the 150 MHz speed grade on release 1.5's block, before its
design work. Q2 was checked against the released specification and not taken.

====  =====================================================  ========  =====================================================  ====================================
ID    Failing case                                           Severity  Fix                                                    Covering test or run
====  =====================================================  ========  =====================================================  ====================================
Q1    The 150 MHz grade allowed 108,700 placed cells, while  high      One size and area figure for each level, for both      the layout report of the release
      release 1.5's targets at 137.5 MHz capped the same               grades: at most 3% above release 1.5's (22,750 a       run P11 beside release 1.5's classes
      netlist at 103,100 and its area at 97% of release                lane, 17,650 at the top, 108,650 for the block;        (run P9): 22,454, 17,278 and 107,094
      1.4's, so a layout that used the allowance passed one            422,400 and 437,750 um2). It supersedes release 1.5's  placed cells of the function;
      grade and failed the other on the same GDS.                      open size and area rows.                               412,448 and 426,297 um2
Q2    A 16-entry elastic buffer with up to 7 samples of      not       None. The skew is held in the core-domain deskew       the locked bench at
      skew, 2 of wander and a start of 4 would be seen as    taken     lines, not in the buffers (Elastic buffers, Occupancy  ``+period_ns=6.6667`` on the RTL
      16 to 17.5 entries by the write side once both                   budget): the reader sees 1 to 9 entries, and the       (``lane_150`` and ``channelizer_150``
      pointer lags count, and the full flag would drop a               writer at most about 12.5 of 16. The lags and the      bench groups, CI and run P11) and on
      port.                                                            wander bound are in samples, the same at both          the final netlists (``make
                                                                       grades.                                                netlist-bench`` at 150 MHz, run P11),
                                                                                                                              every ``ALIGN_LOST`` read as the
                                                                                                                              model expects
Q3    A flat core skew target of 0.45 ns left 0.02 ns for    medium    The flat target is 0.50 ns for the balanced tree.      ``make clock-skew`` and ``make
      matching the top to the lanes, and clock offsets                 Scheduled offsets are listed apart with sink and       lane-clock-skew`` at both corners
      scheduled toward capture flops in a lane would count             value, and the requirements' 0.7 ns is judged with     (run P11), balanced skew and the
      against the lane's 0.18 ns.                                      them (specification, Scheduled clock offsets).         macros' scheduled offsets reported
                                                                                                                              apart
Q4    Paths whose bounds do not move with the core period    medium    Those paths keep +0.30 ns of setup slack at 150 MHz    sign-off at both grades and flat
      (shift at 40 ns, APB, the 1.2 ns Gray pointer bound)             too. Paths bound by the core or rx period need +0.05   timing (run P11): Gray pointers
      gain nothing at 137.5 MHz, so a Gray pointer bit                 ns at 150 MHz and +0.30 ns at 137.5 MHz.               +0.446 ns, APB +14.59 ns, shift
      repaired to +0.12 ns passes at 150 MHz and misses                                                                       +11.25 ns or more; the worst slack
      release 1.5's +0.30 ns at 137.5 MHz on the same                                                                         by path group is in the run record
      layout.
====  =====================================================  ========  =====================================================  ====================================
