eco-3: the timing ECO on route-5's extracted parasitics
======================================================

This run is the new timing ECO stage (``flow/eco.tcl``) on the detailed route of
``route-5`` (``5_2_route_drt.odb`` in build folder ``r1``), with the parasitics that
``flow/extract.tcl`` wrote from it, on 12 threads. It took several attempts, listed below
with what each found. The last one ran the stage of commit 3aa06fd by hand with the
stage's own file names (``ECO_IN=5_2_eco_0.odb``, a copy of the detailed route, and
``ECO_SPEF_STEM=5_2_extract_1``, copies of the parasitics extracted from it).

Cause
-----

``signoff-2`` failed setup at ss by 2.274 ns. Its worst path ran through a chain of
single-fanout buffers from (1383, 533) um up to (1735, 1950) um in the channel between
``u_cov_bank0`` and ``u_cov_bank1``, over to (3626, 1289) um and back down to (2764,
539) um, which took 4.7 ns for a trip of 2.1 mm. The global route stage's repair had
put long-wire buffers on detoured routes, and the second legalization of that stage
moved some by up to 705 um. On route-5, 527 buffers lie more than 300 um off the path
from their driver to the middle of their loads, up to 2.8 mm off.

A trial on route-5's final database, with the resizer estimating the nets that it
changes from placement and every other net keeping its extracted parasitics, took setup
at ss from -1.873 to -0.679 ns in 10 minutes, with buffering, cloning and the removal of
buffers allowed. From the stored guides the resizer stops with RSZ-0074, which is why
the ECO stage before this one only resized and swapped pins.

Attempts
--------

============================================= ================================================
attempt                                       result
============================================= ================================================
removal of the detoured buffers with the      segmentation fault in the global router's net
global router's incremental mode on           removal: this session's router held no route
repair in the flow's constraints              9,041 failing endpoints, the worst a clock
                                              gate's scan enable, which only the shift mode
                                              at 40 ns has; stopped
repair in func mode (``scan_en`` and          398 cells added, 706 resized or moved, 3,318
``test_mode`` at 0), incremental detailed     nets rerouted; 68,521 violations after the
route of the changed nets                     first iteration, then DRT-1231 on
                                              ``u_beam_apply/beam_bin[4]`` (the same pin
                                              that stopped the antenna stage on route-5)
the same, restarted after the pin's nets      97,692, 59,117, 56,800, 48,223, 45,504,
were cleared                                  43,778, 42,803 and 42,105 violations, nine
                                              tenths shorts on met1 to met3; stopped
the same repair, 5,992 antenna diodes on the  168,385, 103,076, 95,096, 42,962, 25,868,
routed wire, every signal wire taken up and   19,181, 16,388 and 14,247 violations, against
the block routed again from the guides        route-5's 144,798 to 1,155 in as many
                                              iterations from the same guides; stopped
the same, without the diodes                  see Route
============================================= ================================================

The removal now runs before the global router's incremental mode starts, and the changed
nets are marked for it afterwards. The setup repair holds ``scan_en`` and ``test_mode`` at
0, as the sign-off's func mode does, and the hold repair leaves them free. The changed
nets get their guides from an incremental global route that first reads every net's
guides from the database, so that they are routed round the others' demand. The repair
puts 1.4 ns of setup uncertainty on the clock pins of recurrence stage 1's registers (the
clock's 0.4 ns and the 1.0 ns that the specification keeps), in that session only.

Repair
------

From the last attempt's log (the repair's own figures, on extracted parasitics for the
unchanged nets and placement estimates for the changed ones)::

    [INFO FLW-0950] routed, slow corner: setup wns -2.894 ns, tns -7679.7 ns, hold wns 0.472 ns
    [INFO FLW-0953] routed: 1260 slew and 246 capacitance violations
    [INFO FLW-0954] before the repair: buffer added at port scan_out[3]
    [INFO FLW-0954] before the repair: buffer added at port scan_out[7]
    [INFO FLW-0955] 527 buffers lie more than 300 um off their net's path and are removed
    [INFO FLW-0950] func mode, slow corner: setup wns -1.984 ns, tns -380.1 ns
    [INFO FLW-0950] func mode, setup repaired, slow corner: setup wns -0.043 ns, tns -0.1 ns
    [INFO FLW-0953] func mode, setup repaired: 249 slew and 12 capacitance violations
    [INFO FLW-0951] 398 cells added, 706 changed or moved, 3318 nets with new pins
    [INFO GRT-0012] Found 1795 antenna violations.
    [INFO GRT-0015] Inserted 5992 diodes.

The func-mode figures after the repair include the stage 1 registers' extra 1.0 ns and
the repair's 0.05 ns margin. The first line is in the flow's constraints, which time the
scan enables at the core period. Ten of the 527 detoured buffers were not found by name
in the first attempts, where names with escaped brackets were passed as text; the stage
now passes the timer's own instances.

Route
-----

Without the diodes, the block's route from the guides after the repair gives these
violations by iteration, against route-5's own route from the guides of ``grt-14``::

   iteration   0        1       2       3       4       5       6       7       8       9      10
   eco-3       154,851  92,419  86,249  34,752  18,765  14,618  12,764  11,634  10,771  9,820  8,693
   route-5     144,798  79,893  72,416  23,812   8,108   3,468   1,749   1,155     712    465    128

After the tenth iteration 1,967 shorts are on met1, 2,278 on met2, 2,330 on met3 and
488 on met4, with 1,618 spacing violations, 1,396 of them on met3 and met4, where
route-5's last violations were nearly all on met1. The wire is 10.01 m, against 10.63 m
on route-5, because the removed buffers' detours are gone. The router lost about 8 % of
its violations an iteration from the sixth on, and the tenth iteration took 17 minutes,
so the route was stopped in its eleventh (8,321 violations at 90 %): it would not have
reached zero within the 25 iterations that the flow allows. With the diodes it was no
better (14,247 after the seventh iteration).

The detours that cost setup are the global router's way round the solver centre's
congestion. With the detoured buffers removed, the new long nets are routed in the
congested band, and the violations rise on met3 and met4, the layers that carry long
wire.

The changed nets' guides come from an incremental global route over every other net's
guides, which prints no overflow figure, so where the new demand lands was not measured.
The violations were not located either, since the router writes its report only at its
end. The next step is to repair ahead of the first detailed route: the global route
stage now takes setup in func mode with the stage 1 margin (commit 154bb11), so that the
repair sees the detours while the global router can still balance them, and route-5
converged from a full global route with 234 tracks of overflow.

Not run: the antenna stage, fill and the final report on a converged route; sign-off on
the ECO's database beyond the checks listed below.
