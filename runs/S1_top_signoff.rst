=====================================
S1: whole sign-off run of the top
=====================================

``signoff run signoff/channelizer.toml --record`` on the layout of run T2 (commit ``10c7a21``), with the lane of
run L2, and the project's flat checks on the netlists and extraction of both sign-off runs (``make own-checks``
with the sign-off folders, as ``make -k signoff`` runs them).

Sign-off
========

The run was stopped after 63 minutes, with the kit's extra DRC rules still running on one core after 50 of them.
Every other check that the command judged at the top had passed::

    PASS  slack        48 of 48 items passed
    PASS  clocks       22 of 22 items passed
    PASS  electrical   19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed

No verdict was written. The top's decks leave out the extra rules from run S2 on, as the command does itself at a
release over 10,000 cells (``[decks]`` in ``signoff/channelizer.toml``).

Flat checks
===========

The flat checks time the top with the four lanes' routed netlists, each level with the sign-off run's own
extraction: maximum RC at the slow corner, minimum at the fast one.

=============================  ======================  ======================  ======================
Check                          slow corner             fast corner             limit
=============================  ======================  ======================  ======================
setup, func                    +0.021 ns               +0.721 ns               0
hold, func                     +0.291 ns               +0.069 ns               0
setup, shift                   +8.906 ns               +14.87 ns               0
hold, shift                    +0.160 ns               -0.0005 ns (FAIL)       0
core skew / insertion          0.511 / 3.638 ns        0.191 / 1.615 ns        0.7 / 5.1 ns
lane alone, core skew          0.187 ns                0.084 ns                0.2 ns (share)
Gray pointer spread            PASS                    PASS                    1.0 ns
=============================  ======================  ======================  ======================

The one flat miss is the output hold of ``apb_prdata`` in shift at the fast corner, 0.5 ps short with a total of
-0.001 ns. Timed at the top with the lanes by their views, sign-off's slack check passes the same paths. The hold
ECO aimed 0.05 ns past zero on the flow's nominal extraction, and the minimum-RC extraction takes more than that
from these short output paths.

Setup in func at the slow corner is +0.021 ns flat with the maximum-RC extraction, against +0.295 ns on the flow's
nominal one, so the flow's setup margin of 0.2 ns was about what the extraction took. Steps 10 and 11 of run T2
followed from this run.
