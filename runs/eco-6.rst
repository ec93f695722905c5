eco-6: the timing ECO with setup repair, routed on signoff-3's wires
====================================================================

This run is the timing ECO stage (``flow/eco.tcl``) on the detailed route of
``signoff-3`` (``5_2_route_drt.odb`` of commit ba8839e), with ``ECO_SETUP=1`` and
``ECO_ROUTE_ON_BASE=1``, at commit 544a84a in build folder ``e6``: extraction on 4
threads, then the stage on 8. It is the first run of the stage in which new and changed
buffers are moved to their wire's side of each macro before legalization.

Repair
------

From the stage's log::

    [INFO FLW-0950] routed, slow corner: setup wns -4.272 ns, tns -1504.0 ns, hold wns 0.471 ns
    [INFO FLW-0953] routed: 1443 slew and 263 capacitance violations
    [INFO FLW-0955] 515 buffers lie more than 300 um off their net's path and are removed
    [INFO FLW-0953] design repaired: 373 slew and 13 capacitance violations
    [INFO FLW-0950] func mode, setup repaired, slow corner: setup wns -0.191 ns, tns -0.6 ns
    [INFO FLW-0953] timing repaired: 267 slew and 11 capacitance violations
    [INFO FLW-0950] macro side: 61 buffers moved, 54 from over a macro, 7 to a shorter way round
    [INFO FLW-0951] 409 cells added, 591 changed or moved, 2934 nets with new pins

The repair's figures have the changed nets estimated from placement and every other net
extracted, so they are the repair's own and not a routed result.

Route
-----

The changed nets were routed on the base's other wires. The count fell slowly and each
iteration took longer, the tenth 25 minutes, so the run was stopped there:

========= ====== ====== ====== ====== ====== ===== ===== ===== ===== ===== =====
iteration 0      1      2      3      4      5     6     7     8     9     10
========= ====== ====== ====== ====== ====== ===== ===== ===== ===== ===== =====
``eco-6`` 56,467 20,455 19,250 12,783 10,730 9,649 9,129 8,676 8,340 7,818 7,351
========= ====== ====== ====== ====== ====== ===== ===== ===== ===== ===== =====

After the tenth iteration, 5,874 of the 7,351 were shorts (1,184 on met1, 1,866 on met2,
2,164 on met3, 658 on met4) and 1,473 metal spacing, 889 of them on met3. The router
wrote no violation report before it was stopped, so where they lie was not read. With
``eco-5``'s smaller change (309 cells added, 1,409 nets) the same route came within 48.
A repair of this size on this block therefore needs the block's route from the guides
(about 75 minutes) and not an incremental one, or a smaller change: sizing only, no
removal of detoured buffers.

Not run: the block's route from the guides, extraction of a result, and sign-off.
