grt-17: slot adjustment, stopped
================================

This run is ``make signoff`` of commit f64b24d from an empty build folder, on the
flow's 6 threads, with the recurrence's G1 reset, buffers moved to their wire's side of
each macro before every legalization (``flow/macro_side.tcl``) and
``GRT_SLOT_ADJUSTMENT`` 0.5: ``set_global_routing_region_adjustment`` with 0.5 on met1
to met4 over each of the six slots between neighbouring macros. A trial of the same
commit with the layer capacitance raised by a quarter ran beside it. Both were stopped
in the global route's rounds of rip-up.

The router's resource table shows the cause. With the region adjustments, the derated
resources came out far above the layers' own::

    met1       Horizontal    1471981      24338114          -1553.43%
    met2       Vertical      1406416       8905066          -533.17%
    met3       Horizontal    1005060      41776282          -4056.60%
    met4       Vertical       699131      16582447          -2271.87%

against 48.66, 39.24, 11.31 and 14.36 % of reduction without them (``grt-16``). The
rounds then routed over the macros: of 5,236 tracks of overflow after round 20 (749 in
``grt-16``), 3,034 were gcell edges of zero capacity over ``u_wgt_bank_a``.

The slot adjustment is taken out of the flow. The placement and the tree of this run
are kept, since their stamps do not depend on it, and the global route starts again
from them (``grt-18``). On them, detailed placement moved 619 and 7 buffers, and the
placement's setup repair and its legalization 92 and 1 more.
