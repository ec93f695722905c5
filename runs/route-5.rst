route-5: the first detailed route of the current RTL that converges
===================================================================

This run routes the database of ``grt-14`` in detail, on 12 threads, after the clock
nets' guides were replaced by those of a route of the clock nets alone (``grt-14.rst``).
The trunk's wide rule was back on its 90 nets. The stage is the flow's own
(``do-5_2_route``, 25 iterations at most, then up to two rounds of antenna repair on the
routed wire, each followed by the router) from the same folder, with the settings of
``grt-14`` given on the command line.

A first start on the guides as the global route left them, with the detoured trunk, was
stopped after its first iteration (125,374 violations at iteration 0) once the detour
was found.

Violations by iteration
-----------------------

::

    iteration   0        1       2       3       4      5      6      7      8    9    10   11  12  13  14  15  16
    route-1     141,964  83,329  78,174  25,630  8,537
    route-4     221,119  180,475 172,579 74,112  41,723
    route-5     127,972  79,889  72,416  23,812  8,108  3,468  1,749  1,155  712  465  128  36  10  7   7   7   0

``route-5`` follows ``route-1``, the only earlier route that converged, and reaches zero
violations at its seventeenth iteration, 62 minutes after the router's start. The early
iterations took about 10 minutes each. At iteration 1 the violations were met1 shorts and
spacing at the pins, as before, but at a third of route-4's count::

    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Metal Spacing        0  14317      0   2146      0   2106     56
    Short                0  52697     10   3922      0   4140    355

Wire by layer
-------------

=========  =========  =========  =========
layer      route-1    route-4    route-5
=========  =========  =========  =========
met1       3.50 m     3.81 m     3.25 m
met2       3.53 m     3.25 m     3.03 m
met3       3.25 m     2.50 m     3.31 m
met4       1.24 m     0.73 m     1.21 m
total      11.52 m    10.29 m    10.81 m
=========  =========  =========  =========

These are the router's figures after iteration 1. The heavier reserve keeps 30 % of the
wire on met1 against 37 % in ``route-4``, and moves it to met3 and met4. The routed wire
at the end is 10.80 m, of which met1 3.24 m, met2 3.05 m, met3 3.30 m and met4 1.20 m.

Antenna repair
--------------

The check after the route found 1,998 antenna violations. The stage's first round placed
6,817 diodes and ran the router again. In the second round the repair's incremental global
route dropped the trunk's wide rule on five nets and then stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_76
    [ERROR GRT-0183] Net net27948: heap underflow during 3D maze routing.
    Error: detail_route.tcl, 71 GRT-0183

The stage writes its database only at its end, so the whole route was lost 86 minutes
after the stage's start. The antenna rounds now run in a stage of their own after the
route (``flow/antenna_drt.tcl``), which saves the routed database first and after each
round, and takes the trunk rule off while the diodes go in (commit 3a57e5f). The route
was started again on the same database and thread count, with the antenna repair left
to that stage.

Second start
------------

The route was started again on the same database and 12 threads, with the antenna rounds
left to the new stage. It repeated the first start iteration by iteration, to zero
violations at iteration 16, and wrote its database 70 minutes after the stage's start.

The antenna stage then found the same 1,998 violations and placed the same 6,817
diodes. With the diodes in place the router had 49,528 violations at its first
iteration and 15,305 at its second, and in its third it stopped on a pin that a diode
had left without an access point::

    [ERROR DRT-1231] Pin u_beam_apply/beam_bin\[4\]$_DFF_PN0_/RESET_B does not have access point
    Error: antenna_drt.tcl, 35 DRT-1231

The stage had kept the route's database, so fill, the final report and the GDS were
made from the route without antenna repair, and that database went to sign-off as
``signoff-2``. The antenna stage needs the handling of the ECO stage (the instance's nets
lose their wires and the router starts again) or diodes kept off the pins' access, and
it needs a run that shows the fix.

The routed layout (signal wire, from the flow's final report):

.. image:: route-5.png

Not run: antenna repair to the end, the timing ECO on extracted parasitics.
