grt-3 and grt-4: the core sized from the wire demand
====================================================

Both runs are ``make final`` from an empty build folder on the RTL of commit 40cb12f, with
the core sized at a lower utilization than the plan's 46 %, which overflowed twice at global
route (``grt-1``, ``grt-2``). ``grt-3`` is at 28 % (commit 2a05108, 8 threads), ``grt-4`` at
25 % (commit 8e156d2, 6 threads). Each ran placement, the clock tree with its repair and the
global route. The first attempt of each stopped in the tree step, where the SRAMs' ``clk1``
pins, tied low since commit 40cb12f, were taken for clock sinks. The step now takes only
``clk0``.

.. image:: place_layout.png
   :width: 100%

The placement of ``grt-4``: macros grey, standard cells blue, soft blockages over the
slots hatched, and the signal pins red.

Results
-------

======================================== ============== ============== ==============
figure                                   ``grt-2``      ``grt-3``      ``grt-4``
======================================== ============== ============== ==============
utilization at the floorplan             45.6 %         28.6 %         25.6 %
core (um)                                3267.8 x       3742.1 x       3876.4 x
                                         1640.2         1874.1         1944.8
half-perimeter wire, global placement    7.06 m         8.04 m         8.11 m
placed WNS after repair, ss              -0.084 ns      +0.007 ns      -0.028 ns
WNS after the tree's repair, ss          -0.42 ns       -0.168 ns      -0.340 ns
hold buffers of the tree's repair        719            not counted    831
met1 to met4 capacity after adjustment   1,676,543      2,761,502      3,100,454
overflow at the fifth iteration          n/a            21,981         10,749
overflow at the fifteenth iteration      n/a            10,430         1,810
final overflow                           146,016        stopped        1,419
final usage of met1 to met4              91.8 %         n/a            53.1 %
wirelength                               15.42 m        n/a            15.24 m
======================================== ============== ============== ==============

Slack is the repair's own figure on placement parasitics at ss. ``grt-3`` was stopped in its
twentieth iteration, once ``grt-4`` showed that the lower utilization converged faster.

The final report of ``grt-4``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            755781        469479           62.12%             2 /  1 / 388
    met2            854521        513585           60.10%             1 /  2 / 217
    met3            891413        474840           53.27%             2 /  0 / 650
    met4            598739        187135           31.25%             1 /  1 / 164
    Total          3100454       1645039           53.06%             6 /  4 / 1419
    [INFO GRT-0018] Total wirelength: 15238739 um

Cause
-----

The wire length barely grows with the core, so the spare capacity grows with it, and
the overflow that is left is local. In ``grt-3`` and ``grt-4`` alike it lies at the west
end of the middle band, just east of the west column (x 1000 to 1600 um, mid-height), and
the nets in its overflowing gcells are the solver's own: of 20,600 net entries in the
gcells that ``grt-4`` listed at its twentieth iteration, 20,094 belong to ``u_chol_solve``.
That is where the work matrix's read ports meet. Overflow per 200 um tile at the twentieth
iteration of ``grt-4``, north at the top, from x = 0::

        0     0     0     0     0    12    24     0     0     0     0     0
        0     0     0     0     0    23    19     0     0     0     0     0
        0     0     0     0     0    42    42     0     0     0     0     0
        0     0     0     0     3   270   392    14     0     0     0    16
        0     0     0     0     1   148   291    16     0     0     0    75
        0     0     0     0     0    46   158     2     1     7    10    45

Fix
---

The maximum overflow of a gcell is 6 tracks horizontally and 4 vertically, against 14 to
17 in a gcell, and the global router's met1 capacity is derated by 45 %. The global route
therefore now ends with the overflow left in place (``-allow_congestion``) and passes it
to the detailed router, which works on the real tracks. The same global route was run
again that way (``grt-4`` in a second build folder), and detailed routing started from it.
The lasting fix is fewer wires in the solver's read ports, or a placement that spreads
the solver's centre, and neither was tried.

Not checked
-----------

``grt-3``'s tree and route were not measured further. The slack after global route of
``grt-4`` comes from the second run, recorded with the detailed route.
