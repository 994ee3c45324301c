=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second review of the
plan followed the same rule. Each finding below was shown with a failing
case. The fix is in the specification unless the row says otherwise.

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
R6    The 0.7 ns core skew has no share for OCV; 3.5 ns of   medium    Top core registers are fed from below the centre       ``make clock-skew``, run T2: 0.615
      trunk and lane tree give 0.34 ns of skew from                    split. Insertion is aimed at 3.5 ns and the skew is    ns and 3.50 ns slow, 0.211 ns and
      derates alone.                                                   split 0.25 OCV, 0.2 lane, 0.15 matching, 0.1 margin.   1.55 ns fast; lane alone 0.187 ns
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
