grt-6: global route of the later changes
========================================

This run is ``make route`` from an empty build folder at commit 667c461, on 3 threads,
stopped before detailed routing. It is the first layout of the synthesis that keeps the
RTL's flop names, the clock tree split and padded for slew and port skew, and the reset
and scan-enable constraints that count from the pin. The floorplan and placement
settings are those of ``grt-4``.

Results
-------

=========================================== ================ ================
figure                                      ``route-2``      ``grt-6``
=========================================== ================ ================
overflow at the 5th, 10th, 15th round       697, 82, 22      1,670, 156, 152
final overflow                              0                38
wire length                                 12.82 m          13.44 m
slew and load misses before the repair      264 and 89       366 and 78
setup WNS before ``repair_timing``          -2.128 ns        -1.733 ns
endpoints failing before the repair         1,884            3,268
setup WNS after the repair                  -0.060 ns        -0.185 ns
endpoints failing after the repair          46               52
hold buffers of the repair                  65               152
``repair_timing`` time                      8.5 min          29.7 min
antenna diodes                              8,032            8,534
=========================================== ================ ================

The clock report of the tree on placement parasitics (``make clock-report``), against
that of ``grt-4``, whose tree ``route-2`` kept:

============== ================== ==================
corner         ``grt-4``          ``grt-6``
============== ================== ==================
ss skew        1635 ps            629 ps
ss insertion   5.997 ns           6.466 ns
tt skew        923 ps             371 ps
tt insertion   3.488 ns           3.739 ns
ff skew        615 ps             277 ps
ff insertion   2.400 ns           2.575 ns
============== ================== ==================

Skew falls by more than half and still misses 250 ps, and insertion rises by 0.2 to
0.5 ns, further over 2.5 ns. The worst clock-pin slew in the tree is 1.21 ns at ss,
under the SDC's 1.5 ns.

The new tree adds 866 split copies and 307 delay buffers, and its sinks lie nearer
their buffers, so the placement is slightly different and the route slightly longer. The
38 tracks of overflow that the route leaves are few enough for the detailed router, but
the antenna round's reroute ran through the congestion loop again and had not ended
when the run was stopped, so no slack after the diodes was written.

Placement trials
----------------

Two placements of the same floorplan were tried to lower the wire demand of the
solver's centre, which sets the detailed router's time in ``route-2``. Both ran on 4
threads beside the other runs.

* A target density of 0.32 in place of 0.35 stopped at global route with GRT-0029: a
  buffer that the stage's repair inserted (``load_slew41597``) had no pin shape below
  met4. It was not investigated.
* The placer's routability mode, beside the timing-driven one, inflated the cells by
  49.5 % in all and ended without reaching its congestion target (weighted congestion
  1.29). The spread placement routed globally in 16.48 m of wire against 13.44 m, with
  56 tracks of overflow against 38 (3,109, 246 and 137 at the 5th, 10th and 15th round).
  It lengthens the wire and does not relieve the solver's centre, and was stopped after
  the global route.

Neither trial reached detailed routing. A partial placement blockage is the remaining
placement-side fix: in a test of global placement alone, a 20 % limit over 600 x 400 um
of the solver's centre cut the cell area there from 69,700 to 13,800 um2.
