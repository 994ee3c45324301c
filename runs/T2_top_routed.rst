==================================
T2: the top from placement to GDS
==================================

Commit ``10c7a21``, run by ``make channelizer-gds`` with the routed lane of run L2. The top's whole flow, from
synthesis to GDS, takes about four minutes on four threads. The figures below are the flow's own reports and the
project's flat checks (``make clock-skew gray-spread flat-timing``) on the flow's nominal extraction. The sign-off
run on this layout is recorded in S1.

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
==  ==========================================================  ==========================================================

Result
======

===================================  ======================  ======================
Item                                 slow corner             fast corner
===================================  ======================  ======================
setup, func (flat)                   +0.295 ns               +0.833 ns
hold, func (flat)                    +0.236 ns               +0.091 ns
setup, shift (flat)                  +13.08 ns               +16.34 ns
hold, shift (flat)                   +0.224 ns               +0.113 ns
core clock skew / insertion          0.615 / 3.502 ns        0.211 / 1.553 ns
rx0, rx1, rx2 skew                   0.072, 0.075, 0.083 ns  0.035, 0.031, 0.036 ns
rx insertion, at most                1.183 ns                0.502 ns
APB skew / insertion                 0.030 / 1.057 ns        0.014 / 0.458 ns
Gray pointer spread, worst bus       0.108 ns                0.049 ns
===================================  ======================  ======================

The flat figures time the top with the four lanes' routed netlists and parasitics. Skew and insertion cover every
core register and macro clock pin of the top and the lanes, with the shared-path pessimism removed; without that
removal the core skew reads 0.709 ns at the slow corner. Timed at the top alone, with the lanes by their views,
the flow's reports give the same setup and 39 ps more hold at the fast corner (+0.130 ns in func), which is why
the flat figures are the ones kept.

The trunk holds 28 buffers from the pin to the four lanes' last buffers, matching added 27 buffers on placement
estimates and 21 on global routes, and the coefficient macro's pin 2.

The router left no violation and ``check_antennas`` none. The scan shift simulation passed through all eight chains (55,662 cells read back, ``channelizer-scan-check``).

Not judged here: DRC, LVS, IR drop and power, which are the sign-off run's (S1).
