grt-13: one site of padding beside every cell
=============================================

This run tests cell padding against the met1 shorts at the cell pins of the solver
centre, on which ``route-2`` to ``route-4`` stalled. It synthesizes, places with one site
of padding on each side of every cell in both placements (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``
and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` of 1, at a placement density of 0.42), builds the
tree of ``clock-2`` and routes globally with route-1's reserve (0.45, 0.35, 0.1 and 0.1)
at commit 52ee0ac, on 5 threads to the tree and 6 for the route. ``grt-14`` ran beside it
from the same synthesis without the padding, at a density of 0.35, so that the two differ
only in the placement.

Results
-------

=========================================== ============ ============
figure                                      ``grt-14``   ``grt-13``
=========================================== ============ ============
padding, sites a side                       0            1
placement density                           0.35         0.42
utilization seen by the placer              28.4 %       38.6 %
legalized half-perimeter wire               7.94 m       8.51 m
setup after the placement's repair          +0.002 ns    -0.110 ns
overflow after 5 rounds of rip-up           7,544        15,988
after 10                                    2,910        7,612
after 15                                    1,399        4,527
after 20                                    630          3,750
after 25                                    538          7,328
=========================================== ============ ============

The overflow is the sum over the congestion report that the router writes every five
rounds. With the padding the placer spreads the cells nearly evenly (0.42 against 0.386
of padded utilization), the wire grows by 7 %, and under the heavier reserve the global
route has four to seven times the overflow and stops converging. Padding that frees the
pins for the detailed router cannot be judged before a global route that fits, so the run
was stopped after 25 rounds and the padding was taken out again (commit 3794aac).

Not run: the rest of the global route stage, detailed routing.
