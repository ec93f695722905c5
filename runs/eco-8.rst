eco-8: the timing ECO with the block routed again, global and detailed
======================================================================

This run is the timing ECO stage (``flow/eco.tcl``) of commit b7a7665 on the detailed
route of ``signoff-3`` (``5_2_route_drt.odb`` of commit ba8839e) and the parasitics
that ``eco-6`` extracted from it, on 12 threads in build folder ``e6``, with
``ECO_SETUP=1``, ``ECO_DETOUR_REMOVAL=1``, ``ECO_ROUTE_ON_BASE=0`` and the new
``ECO_GLOBAL_ROUTE=1``. The repair is ``eco-6``'s. After it, every signal wire is taken
up, the block is routed globally again as the global route stage does it (trunk rule off
during the route, 50 rounds, the clock nets on the guides of their own route from the
stage) and then routed in detail from those guides. Its database is the ECO stage's
result in ``signoff-4``.

From the stage's log::

    [INFO FLW-0950] routed, slow corner: setup wns -4.272 ns, tns -1504.0 ns, hold wns 0.471 ns
    [INFO FLW-0953] routed: 1443 slew and 263 capacitance violations
    [INFO FLW-0955] 515 buffers lie more than 300 um off their net's path and are removed
    [INFO FLW-0950] timing repaired, slow corner: setup wns -0.191 ns, tns -0.6 ns, hold wns 0.471 ns
    [INFO FLW-0953] timing repaired: 267 slew and 11 capacitance violations
    [INFO FLW-0951] 409 cells added, 591 changed or moved, 2934 nets with new pins
    Total          3100387       1551145           50.03%             7 /  2 / 96
    [INFO FLW-0966] route of the block: 0 violations
    [INFO ANT-0002] Found 2210 net violations.

The detailed route followed the track of ``signoff-3``'s and reached no violations at
iteration 21:

=========== ======= ====== ====== ====== ===== ===== ===== ===== ==== ==== ==== ==== ==== =====
iteration   0       1      2      3      4     5     8     10    12   14   16   18   20   21
=========== ======= ====== ====== ====== ===== ===== ===== ===== ==== ==== ==== ==== ==== =====
signoff-3   145,731 80,127 74,127 23,898 7,730 3,320 502   80    64   53   46   20   20   20
``eco-8``   143,272 80,266 74,248 23,936 8,283 3,589 648   110   56   9    9    1    1    0
=========== ======= ====== ====== ====== ===== ===== ===== ===== ==== ==== ==== ==== ==== =====

The stage took 2 h 37 min: 5 min of repair, 35 min of global route and 1 h 49 min of
detailed route.

============================== ============ ============ ==================
figure                         ``eco-6``    ``eco-7``    ``eco-8``
============================== ============ ============ ==================
detoured buffers removed       515          none         515
setup at ss after the repair   -0.191 ns    -1.528 ns    -0.191 ns
cells added                    409          488          409
cells changed or moved         591          927          591
nets with new pins             2,934        3,610        2,934
route                          base's wires base's wires block, global again
violations                     7,351 (10)   not routed   0 (21)
============================== ============ ============ ==================

``eco-7`` is the same stage with the detoured buffers kept (``ECO_DETOUR_REMOVAL=0``),
which was stopped in its route: it changed more nets and left more setup than the
removal. The repair's figures have the changed nets estimated from placement and the
rest extracted; the routed figures are in ``signoff-4``.

Routed result
-------------

On the final database of ``signoff-4`` (this stage's result with fill), timed with
OpenSTA at ss in func mode on the flow's constraints and the final extraction, setup
reads -6.842 ns (TNS -2,553.7 ns), against -2.97 ns for ``signoff-3`` on the same
constraints (``paths-2``). The worst path runs from ``u_lane1/..out_value[6]`` through
the new long-wire buffer ``wire42316``, whose net ``net42309`` has 8,120.6 um of wire
for about 1.5 mm between its driver at (1128, 454) um and its loads at (2514, 566) and
(2616, 571) um, so the buffer_16 drives 1.648 pF and the inverter after it sees 8.9 ns::

     2    1.648    0.466    0.482    5.929 ^ wire42316/X (sky130_fd_sc_hd__buf_16)
     3    0.012    1.659    8.867   14.797 v u_chol_solve/_72960_/Y (sky130_fd_sc_hd__inv_1)
                                    -6.842   slack (VIOLATED)

No net of that database was routed longer than one and a half times its guide plus
200 um, so the detour is the new global route's, round the overflow in the channel below
the weight banks, and not the detailed router's. The stage repairs before that global
route and never sees its detours. A repair on the new global route's estimate between it
and the detailed route, as the global route stage does, is what the stage lacks.
