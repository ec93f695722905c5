grt-5: global route with the overflow left in place
===================================================

This run is ``make grt`` on the clock tree of ``grt-4`` (25 % core), at commit 95807ce,
in a second build folder. The global route ends with its overflow left for the detailed
router (``-allow_congestion``), without the stage's own repair and without antenna
repair. It took three attempts, and the third reached detailed routing.

Attempts
--------

============ ============================================================ ==============
attempt      how it ended                                                  time
============ ============================================================ ==============
1            the stage's ``repair_design`` inserted 814 buffers on long     61 min
             routes, five of which detailed placement could not legalize
             (``DPL-0036`` on ``wire40589`` and four more)
2            the incremental route after the main one, which the stage      34 min
             runs without ``-allow_congestion``, stopped on the overflow
             (``GRT-0116``)
3            antenna repair (5 rounds, 30 % margin) inserted 12,496         stopped after
             diodes in its first round and then rerouted the touched nets   66 min
             through the whole congestion loop for over 20 minutes
4            passed: no repair, no antenna repair                          40 min
============ ============================================================ ==============

The fixes were, in order: no repair in the stage (``SKIP_INCREMENTAL_REPAIR``), the
incremental routes of the stage given the same allowance (``flow/grt.tcl``), and no
antenna repair at global route (``flow/antenna.tcl``).

Results
-------

The final overflow is that of ``grt-4``, 1,419 tracks at 53 % usage. The stage's timing
line, on global-route parasitics::

    [INFO FLW-0940] slow corner: setup wns -9.114 ns, tns -10397.6 ns, hold wns -0.759 ns, tns -2.92 ns
    [INFO FLW-0940] fast corner: setup wns 1.066 ns, tns 0.0 ns, hold wns -0.519 ns, tns -7.65 ns
    [INFO ANT-0002] Found 2245 net violations.
    [INFO ANT-0001] Found 3048 pin violations.

At ss, 2,851 pins break the 1.5 ns slew limit and 656 the load limit, against -0.340 ns of
setup and no slew report after the tree on placement parasitics.

Cause
-----

The router cleared most of its overflow by sending nets far around the congested areas
and the weight pair. The worst path runs through two such nets, whose buffers drive
0.94 and 1.16 pF and give 3.8 and 4.3 ns of slew::

    net        pins  pin bounding box (um)   guides span (um)
    net36065   3     528 x 272               1594 x 959, out to the east column
    net34286   3     867 x 250               1932 x 662

Buffering after the route can cut the slew of such nets but not their length, which only
a global route without the detours removes. Detailed routing follows the guides, so the
routed database carries them.

What it means for the next run
------------------------------

The solver's centre needs fewer wires or more room before the global route can end
without overflow. Two placements of the same floorplan, with and without the placer's
routability mode, were started to measure how much the placement alone can give, and
are recorded with the detailed route.
