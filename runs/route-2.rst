route-2: global route without overflow
======================================

This run starts from the tree of ``grt-4`` (same placement and clock tree, 25 % core)
and reruns the global route stage with the settings of commit b8bbfe5, on 6 threads,
then detailed routing on 12. Three things changed at global route:

* lighter layer adjustments, 0.25, 0.2, 0.05 and 0.05 on met1 to met4 in place of 0.45,
  0.35, 0.1 and 0.1,
* the stage's own repair on the routed estimate (``repair_design``, then
  ``repair_timing`` for setup and hold), with a second, wider legalization if the first
  fails,
* one round of antenna repair at a ratio margin of 20 %.

Cause and fix
-------------

In ``grt-4`` and ``grt-5`` the solver's centre kept up to six tracks of overflow a gcell
after 30 rounds of rip-up, and the nets around it detoured. On the routed estimate
those detours gave -9.114 ns of setup and thousands of slew misses, and the detailed
router had to finish the overflow itself. The overflow was small against the 14 to 17
tracks of a gcell, and the adjustments, which reserve track for the detailed router, were
the ones that had halved the detailed routing of a small tile. With lighter adjustments
the global router has about 18 % more met1 to met4 track and settles the centre without
detours.

Results
-------

=========================================== ================ ================
figure                                      ``grt-4``/``5``  ``route-2``
=========================================== ================ ================
met1 to met4 capacity after adjustment      3,100,454        3,676,773
overflow at the 5th, 10th, 15th, 20th round 10,749, n/a,     697, 82, 22, 4
                                            1,810, n/a
final overflow                              1,419            0
usage of met1 to met4                       53.1 %           38.1 %
wire length                                 15.24 m          12.82 m
global route time                           26 min           7 min
setup WNS on the routed estimate, ss        -9.114 ns        -2.128 ns
slew and load misses on the routed estimate 2,851 and 656    264 and 89
=========================================== ================ ================

The ``grt-5`` figures are without any repair. Those of ``route-2`` are the repair's own:
its slew and load count before ``repair_design``, and its setup before ``repair_timing``.
The stage's repair then ran without a legalization failure. ``repair_design`` resized
215 cells and inserted 191 buffers in 2 minutes. ``repair_timing`` took setup from
-2.128 ns on 1,884 endpoints to -0.060 ns on 46 (end-point TNS -1.3 ns) with 1,160
resized cells, 102 buffers, 14 clones and 81 pin swaps, and added 65 hold buffers, in
8.5 minutes. The antenna round put jumpers on 1,141 nets and 8,032 diodes, and left 320
nets over the ratio on the estimate. The diodes cost setup on a few paths::

    [INFO FLW-0940] slow corner: setup wns -0.847 ns, tns -5.9 ns, hold wns 0.456 ns, tns 0.00 ns
    [INFO FLW-0940] fast corner: setup wns 3.420 ns, tns 0.0 ns, hold wns 0.144 ns, tns 0.00 ns

The whole stage took 30 minutes.

Detailed route
--------------

The denser global route leaves the detailed router more to do in the solver. Its
violations by iteration, against ``route-1``::

    iteration   0        1        2        3       4       5       6       7      8
    route-1     141,964  83,329   78,174   25,630  8,537   3,997   2,431   1,569  1,164
    route-2     212,119  168,437  158,886  61,611  28,955  18,296  14,482  11,569  9,198
    iteration   9        10       11       12      13
    route-2     7,711    3,954    2,692    1,919   1,765

From the tenth iteration on, the violations left lie in one area of about 400 x 400 um
(x 1100 to 1500 um, y 600 to 1000 um), where the work matrix's read ports meet. The
router then works on a few tiles at a time, and an iteration took 24 to 32 minutes of
elapsed time for about 60 to 70 minutes of processor time, about 2.2 of its 12 threads::

    [INFO DRT-0199]   Number of violations = 1919.
    [INFO DRT-0267] cpu time = 01:09:03, elapsed time = 00:31:34, memory = 9186.76 (MB), peak = 11587.35 (MB)

At that pace the 25 iterations would have taken about eight hours. The run was stopped
in its fifteenth iteration, after 4 hours 9 minutes of detailed routing, so it has no
routed database, final stage or sign-off run. Its result is the global route: the overflow and the detours are
gone, while the wire demand of the solver's centre, which caused them, now sets the
detailed router's time. The fix at the cause is the same as before, fewer read-port
wires or a lower cell density over the solver's centre.
