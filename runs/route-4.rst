route-4: detailed route of grt-9b
=================================

This run is the detailed route of ``grt-9b`` (commit 7bd96f6: the current RTL, the designed
clock tree, no spread, layer jumpers only at global route), on 8 threads from the stage's
saved database. Unlike ``route-2`` and ``route-3`` its start holds no antenna diodes, so it
also tests whether the diodes of those runs made their slow tail.

Violations by iteration
-----------------------

::

    iteration   0        1        2        3       4
    route-1     141,964  83,329   78,174   25,630  8,537
    route-2     212,119  168,437  158,886  61,611  28,955
    route-3     219,881  173,784  162,396  62,061  26,604
    route-4     221,119  180,475  172,579  74,112  41,723

``route-4`` follows ``route-2`` and ``route-3``, a little behind them, so the diodes did not
make the tail. The run was stopped after its fifth iteration (2 h 4 min), since both earlier
runs on the same track stalled near 2,000 violations after ten more.

Cause
-----

The three runs that stall share the lighter global-route reserve (0.25, 0.2, 0.05 and 0.05
on met1 to met4). ``route-1``, whose global route kept 0.45, 0.35, 0.1 and 0.1 and left
1,419 tracks of overflow, converged to 74 violations in 15 iterations. The router's own
wire by layer after the first iteration shows where the lighter reserve puts the wire::

    layer   route-1   route-2   route-4
    met1    3.50 m    3.95 m    3.81 m
    met2    3.53 m    3.18 m    3.25 m
    met3    3.25 m    2.27 m    2.50 m
    met4    1.24 m    0.64 m    0.73 m
    total   11.52 m   10.05 m   10.29 m

With the light reserve, 37 to 39 % of the wire is on met1, where every cell pin is reached,
and met3 and met4 carry a third less than in ``route-1``. The violations are met1 shorts and
spacing at the pins (iteration 4)::

    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Cut Spacing         82      0      7      0      5      0      0
    Metal Spacing        0   7984      0   2510      0    280      3
    Short                0  24318     23   5859      0    576     67

The fix is a heavier reserve on met1 and met2, so that the global route lifts the longer
horizontal and vertical runs to met3 and met4 and leaves pin access its room, tried at
global route as ``grt-10`` (route-1's 0.45, 0.35, 0.1 and 0.1) and ``grt-11`` (0.45 and 0.35
on met1 and met2 only).

Not run: the later iterations, antenna repair, fill, any routed timing.
