grt-19: antenna diodes in the global route hook
===============================================

This run is ``make final`` of a trial commit: the head flow with signoff-3's RTL, so
that synthesis, placement and the tree of ``signoff-3`` were kept, and the hook after
the global route stage calling ``repair_antennas`` a second time without
``-jumper_only``, so that diodes go where jumpers do not serve. It ran on the flow's 6
threads in build folder ``x1``.

The stage repeated ``grt-16`` exactly up to the hook (the same overflow after each round,
106 at the end, and -2.557 ns after the stage's repair). In the hook::

    [INFO GRT-0302] Inserted 719 jumpers for 655 nets.
    [INFO GRT-0302] Inserted 5 jumpers for 4 nets.
    [INFO GRT-0012] Found 2496 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 10106 diodes.
    repair_design -verbose
    [ERROR EST-0104] inconsistent parasitics state

The second call found 2,496 violations on the global route's estimate after the jumpers
and put 10,106 diodes in, about four a net. The repair after it stopped the stage after
2 h 41 min: the nets that gained a diode had no global route to their new pin, so the
estimate from the global route no longer matched the netlist. The hook must route the
diodes' nets incrementally, with a legalization, before it estimates again. Four diodes a
net also points to a ratio margin that is too wide for this block.

Not run: the stage's end, the detailed route and every figure after the repair.
