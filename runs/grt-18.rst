grt-18: buffers moved by macro side, stopped
============================================

This run is ``make signoff`` of commit b1f8df2, restarted at the global route on the
placement and tree of ``grt-17``: the recurrence's G1 reset, and buffers moved to their
wire's side of each macro before every legalization (``flow/macro_side.tcl``). A trial
with the layer capacitance raised by a quarter for every estimate before extraction ran
beside it from its own placement, and a third trial added antenna diodes in the hook.
All three were stopped in the global route's rounds of rip-up.

The router's resources were normal again (11.31 % reduction on met3), but the overflow
stayed far above ``grt-16``'s at every round, on the same floorplan:

====== ========== ================ =======================
round  ``grt-16`` ``grt-18``       capacitance trial
====== ========== ================ =======================
5      7,906      12,269           14,206
10     2,784      4,984            6,738
20     749        3,903            5,554
30     277        5,570            10,357
====== ========== ================ =======================

After round 30, 4,191 of ``grt-18``'s 5,226 overflowed gcell edges had no capacity, over
the weight banks and the bottom row, and the largest sums lay at the east end of
``u_wgt_bank_b`` (x 3600, y 1000 to 1100 um) and at the bottom row's top edge west of
x 2400 um. The move had put 619 buffers at detailed placement and 92 at the placement's
setup repair on the edges of the macros, most of them at the ends of the weight banks.
Measured on signoff-3's placement, only 7 of the 173 nets across a macro had a driver
that a move could help (``paths-2``), so the move crowded the macros' edges for little.

The flow's own legalizations now run without it. ``flow/macro_side.tcl`` stays for the
timing ECO's new and changed buffers only.
