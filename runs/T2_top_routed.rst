==================================
T2: the top from placement to GDS
==================================

Commit ``d1ee1cc``, run by ``make channelizer-gds`` with the routed lane of run L2. The top's whole flow, from
synthesis to GDS, takes about four minutes on four threads. The figures below are the flow's own reports and the
project's flat checks (``make clock-skew gray-spread flat-timing``) on the flow's nominal extraction. The sign-off
runs are recorded in S1 (steps 1 to 9) and S2 (all eleven).

The first routes met setup and routed, and each check that then failed called for one of the changes below, in
the order in which they were found.

Steps
=====

==  ==========================================================  ==========================================================
#   Seen                                                        Cause and change
==  ==========================================================  ==========================================================
1   One tap at the centre for the 3,101 top registers: tree     The tree spans the whole strip. Skew bound of 0.15 ns on
    latency 0.98 to 1.55 ns, skew 573 ps.                       every tree (``clock_max_skew``), then a tap for the top's
                                                                registers beside each lane's last buffer, each for the
                                                                registers over and under that lane.
2   The router stalled at 40 to 70 violations under the         One tie cell drove five BIST pins along the 785 um pin
    coefficient macro, all on one net.                          edge of the macro. Each macro pin that a tie drives now
                                                                gets a tie of its own (``split_macro_ties``); 0 left.
3   Setup -0.098 ns at the slow corner, paths of 5 ns of        ``sg13g2_buf_1`` cells drove 0.1 to 0.2 pF with edges of
    buffers (``u_deskew.strobe`` to ``line_q``, ``read_q`` to   about 1 ns, within the library's limits. Before the global
    itself through a far gate).                                 route the repair runs with a 0.8 ns limit, the test mode
                                                                net included; setup +0.48 ns.
4   One tree ended 749 ps later than it could (CTS-0957).       The tree builder delayed a tree to spare hold cells. The
                                                                top's trees are built without that
                                                                (``clock_keep_tree_latency``), and the matching sets the
                                                                latencies.
5   Scan shift simulation: 70,383 faults, every chain through   The ``RESET_CTRL`` bits are scan cells and reset the core
    the soft-reset registers.                                   and lanes while shifting. RTL: the soft resets are gated
                                                                by ``test_mode``. All eight chains then shift clean.
6   Shift hold -2.09 ns, ``write_gray`` to the synchronizers.   In shift the clock muxes took ``core_clk`` at the pin, 3 ns
                                                                ahead of the core registers. Each mux now takes it from
                                                                its quarter's tap, matched to the core registers' mean.
7   Hold into the coefficient macro -0.765 ns once its clock    The macro's hold time is 0.99 ns at the slow corner. Its
    pin was matched to its group; the repairs found "no room    clock may lead its group by 0.25 ns, and the regions are
    in the rows for more hold cells".                           released after placement: every row of the bands lay in a
                                                                region, which no added cell belongs to.
8   Flat core skew 0.911, then 0.776 ns, against 0.7.           The taps' long trees came out faster routed than
                                                                estimated. Matching runs again on global routes, with the
                                                                top's groups one buffer (0.1 ns) later than the lanes.
9   Hold -0.065 ns on a few paths after extraction.             A hold ECO on the routed database, one mode a session,
                                                                with only the touched nets routed again.
10  Flat hold -0.5 ps on ``apb_prdata`` in shift with           A larger shift margin in the ECO (0.1 ns) put 0.6 ns of
    sign-off's minimum-RC extraction (S1).                      delay cells into Gray pointer paths, whose bound is 1.2 ns
                                                                in func: setup -0.16 ns. The functional paths into the
                                                                synchronizers' first stages capture nothing in shift, so
                                                                their hold is not timed in that mode, and the margin is
                                                                0.05 ns again.
11  The route stage's own view read setup -15.69 ns.            The slew repair before the global route lifted the case
                                                                analysis on ``test_mode``, which left both clocks through
                                                                the muxes for the repairs after it. It is put back.
==  ==========================================================  ==========================================================

Result
======

===================================  ======================  ======================
Item                                 slow corner             fast corner
===================================  ======================  ======================
setup, func (flat)                   +0.437 ns               +0.896 ns
hold, func (flat)                    +0.236 ns               +0.091 ns
setup, shift (flat)                  +12.59 ns               +16.19 ns
hold, shift (flat)                   +0.323 ns               +0.130 ns
core clock skew / insertion          0.659 / 3.559 ns        0.228 / 1.578 ns
rx0, rx1, rx2 skew                   0.074, 0.082, 0.076 ns  0.035, 0.033, 0.033 ns
rx insertion, at most                1.180 ns                0.499 ns
APB skew / insertion                 0.031 / 1.068 ns        0.015 / 0.464 ns
Gray pointer spread, worst bus       0.043 ns                0.021 ns
===================================  ======================  ======================

The flat figures time the top with the four lanes' routed netlists and parasitics. Skew and insertion cover every
core register and macro clock pin of the top and the lanes, with the shared-path pessimism removed; without that
removal the core skew reads 0.797 ns at the slow corner. Timed at the top alone, with the lanes by their views,
the flow's reports give the same setup and 39 ps more hold at the fast corner (+0.130 ns in func), which is why
the flat figures are the ones kept.

The trunk holds 28 buffers from the pin to the four lanes' last buffers. Matching added 23 buffers on placement
estimates and 13 on global routes, and the shift clocks of the four muxes 21 (``clock_match``, ``route_match``,
``clock_shift``, ``route_shift`` in the netlist).

The router left no violation and ``check_antennas`` none. The scan shift simulation passed through all eight chains (55,662 cells read back, ``channelizer-scan-check``).

Not judged here: DRC, LVS, IR drop and power, which are the sign-off run's (S1).
