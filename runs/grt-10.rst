grt-10: a heavier met1 and met2 reserve at global route
=======================================================

These runs repeat the global route stage of ``grt-9`` on its clock tree database (same
synthesis, placement and tree, 4 threads) with a heavier reserve for the detailed router
on met1 and met2, which ``route-4`` showed carry 37 to 39 % of the wire and nearly all
of the violations when the reserve is light. Three settings were tried, each in a build
folder of its own.

Region reserve over the centre
------------------------------

The first try kept the light reserve (0.25, 0.2, 0.05 and 0.05) and added route-1's
values over the hot area only (x 820 to 2320 um, y 380 to 1060 um, where the mean
met1 to met3 usage of ``grt-9`` is 80 % and more of all tracks) with
``set_global_routing_region_adjustment``. The router's resource table then read eleven
to twenty times more track than the layers have, so the command had raised capacity in
place of lowering it, and the run was stopped before the route::

    met1       Horizontal    1473596      16239831          -1002.05%
    met2       Vertical      1406422      16350123          -1062.53%

A short reproduction on the same database (one thread, no rip-up rounds) gives the same
table with the region command alone and with it after the layer adjustments, so the region
command itself breaks the capacities on this version of the router::

    region only          met1 16,303,724   met2 16,350,123   met3 16,099,683   met4 15,890,949
    layer adjustments    met1  1,072,866   met2  1,103,458   met3    902,502   met4    599,020

The setting was taken out again.

Reserve over the whole core
---------------------------

======================== ===================== ===================== =====================
figure                   ``grt-9``             ``grt-10``            ``grt-11``
======================== ===================== ===================== =====================
met1 to met4 reserve     0.25 0.2 0.05 0.05    0.45 0.35 0.1 0.1     0.45 0.35 0.05 0.05
met1 capacity left       1,072,866 (72.8 %)    756,452 (51.3 %)      not read
overflow                 0 at the end          4,014 to 4,616 at     22,790 at the 20th
                                               the ends of rounds    rip-up iteration of
                                               2 to 6                the first round
trunk rules dropped      1                     6 in 2 h              none in 22 min
result                   routed in 12 min      stopped               stopped
======================== ===================== ===================== =====================

``grt-10`` uses route-1's reserve. Its overflow stays above 4,000 tracks in every round
whose report was kept, against 1,419 for route-1's older netlist. (The first round's
reports were written over by the second.) Each time the rounds of rip-up leave overflow
on a clock trunk net, the router drops that net's wide rule and starts its 30 rounds
again, about 17 minutes each, one net at a time::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_53
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_43

``grt-11`` keeps met3 and met4 light. It was stopped in its first round, with 22,790
tracks of overflow, 17,463 of them on gcell edges with no capacity left. The two runs
were not compared at the same round, and ``grt-11`` was not run long enough to judge it.

Result
------

On this placement the centre's wire does not fit into met1 to met4 with the reserve that
let route-1's detailed route converge: the overflow of ``grt-10`` is three times route-1's,
and the wide clock-trunk rule turns each leftover into another 17 minutes of global route.
The lighter reserve routes globally, but its detailed route stalls (``route-4``). The fix
has to lower the centre's wire itself, in the work matrix's read and write structure
(review finding D1), before the heavier reserve is taken up.

Not run: the stage's repair and antenna round, detailed routing of either setting.
