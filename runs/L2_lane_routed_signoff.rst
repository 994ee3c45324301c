=========================================
L2: the lane from placement to sign-off
=========================================

Commit ``b770d44`` (lane flow), run by ``make lane-gds lane-abstract`` and
``signoff run signoff/lane.toml --record --out build/signoff/lane``.

The lane was taken through scan stitching, its clock tree, global and detailed
routing, fill and the GDS merge for the first time, and the whole sign-off run
was made on the result.

First route
===========

The first routed lane (flow at ``8b681a3``) met timing and routed with no
router violation, and the whole sign-off run gave every judged check a pass
except the listed mutant item. The project's skew check then read 0.367 ns of
skew inside the lane at the slow corner, against the 0.2 ns that the clock
budget gives the inside of a lane::

    core_clk  3508 sinks  3 macros  skew 0.367  limit 0.200  FAIL

The tree builder had clocked the three history macros about 0.3 ns ahead of
the registers, by the macros' own insertion delay. A skew bound of 0.15 ns on
the tree (``clock_max_skew``) brought them in.

The top's shift simulation also showed that the serpentine chain order left
long scan hops on functional nets, one of them on a Gray pointer bit at the
top. Hops over 40 um now get a buffer beside the driving flop, in the lane too.
The flow also repairs with 0.2 ns of setup margin, because sign-off extracts
the slow corner with about a tenth more capacitance than the flow.

Result
======

=============================  ==============================  ==================
Item                           Figure                          Source
=============================  ==============================  ==================
setup, func, slow              +0.842 ns                       sign-off
hold, func, fast               +0.069 ns                       sign-off
setup, shift, slow             +16.69 ns                       sign-off
hold, shift, fast              +0.075 ns                       sign-off
clock skew, slow / fast        0.187 / 0.084 ns (limit 0.2)    ``lane-clock-skew``
insertion, slow / fast         1.197 / 0.513 ns                ``lane-clock-skew``
router violations, DRC, LVS    0, 0, pass                      sign-off
antenna                        0 violations                    sign-off
static IR drop                 0.025% (0.30 mV), ideal pins    sign-off
power, workload                56.8 mW                         sign-off
placed cells                   28,752 (24,860 at synthesis)    sign-off
utilization                    60.2% placed, 52.0% at start    sign-off
die                            1,127.04 x 903.42 um            sign-off
wire                           1.313 m, Metal2 to Metal5       sign-off
coverage                       100% lines, 100% branches       sign-off
mutants                        25 of 30, 14 of 20              sign-off (open)
=============================  ==============================  ==================

The skew figures are the project's own check on the sign-off run's netlist and
each corner's extraction (maximum RC at slow, minimum at fast). The IR figure
feeds the supply at every TopMetal1 pin shape and leaves out the top's grid,
whose share is 1%.

Verdict: SIGNOFF OPEN, 27 checks passed, mutants open and listed in
``signoff/pending``.

Not checked here: density, which the IHP deck left out, and flat timing with
the top, which is in the top's record.
