eco-14: the timing ECO on the route of the RTL of c921c1b
=========================================================

This run is the timing ECO stage (``flow/eco.tcl``, on by default) of ``make signoff`` of
commit ddfdf89 in build folder ``r1``, on 12 threads. It starts from the detailed route
of ``signoff-6`` (the same folder's stages, which ``signoff-6`` copied), whose one
remaining violation is a met1 short. Its repair ran to the end; the block's route after
it was stopped in its third iteration, at 1 h 7 min into the stage, because the machine's
memory was down to 1 GB beside the sign-off runs of ``signoff-6`` and ``eco-15``. No
database after the ECO was written, so nothing below has been extracted or signed off.

Repair
------

From the stage's log, at ss on the extraction of the detailed route:

============================================= ============ ============== ===========
step                                          setup wns    TNS            slew / load
============================================= ============ ============== ===========
routed                                        -1.516 ns    -244.4 ns      916 / 168
``repair_design -cap_margin 20``              -1.516 ns    -205.0 ns      195 / 26
routed-wire fix (69, then 1 net)              -1.292 ns    -183.5 ns      0 / 0
func mode                                     -1.292 ns    -153.4 ns      0 / 0
func mode, setup repaired                     +0.051 ns    0.0 ns         0 / 0
both modes free, hold repaired                -0.738 ns    -30.1 ns       0 / 0
============================================= ============ ============== ===========

Hold at ff stayed at +0.126 ns. Before the repair the stage gave ``scan_in[3]``,
``scan_out[2]`` and ``scan_out[7]`` a port buffer. It added 370 cells, changed or moved
402, gave 1,938 nets new pins, moved 42 new buffers off a macro, and the diode round on
the routed wire (``ECO_ANTENNA_DIODES=1``) returned 8,681: with the global route
stage's diode round off since ``grt-28``, it meets every antenna net of the route.

The last row is the figure with ``scan_en`` and ``test_mode`` free, where shift paths are
timed at the functional period; sign-off times func mode with them held, which the row
above it gives.

The block's route after the ECO
-------------------------------

Violations after each iteration: 136,491 and 80,813 (the stage's own route had 130,691
and 72,540). It ran at the lowest priority beside the sign-off runs, about 7 min an
iteration, and was stopped in iteration 2. The stage's inputs are unchanged in the
build folder, so ``make signoff`` in ``r1`` starts again from the ECO stage.
