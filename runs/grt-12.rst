grt-12: the clock-2 tree routed globally under the light reserve
================================================================

This run builds the designed tree of ``clock-2`` on the placement of ``grt-9`` (commit
dfc55d7: the RTL before port b's change, the paired trunk stages and four-way branch
points) and runs the global route stage with the light reserve (0.25, 0.2, 0.05 and 0.05
on met1 to met4) on 4 threads. Its log and database were lost when the machine was
replaced; the figures below were copied from the log while the run was read, and nothing
else of it can be read again.

Results
-------

=================================== ============ ============
figure                              ``grt-9``    ``grt-12``
=================================== ============ ============
tree                                ``clock-1``  ``clock-2``
overflow at the end                 0            22
wire length                         13.27 m      13.32 m
trunk rules dropped                 1            none
setup before the stage's repair     -1.479 ns    -1.541 ns
setup after repair                  -0.035 ns    -0.113 ns
endpoints failing after repair      5            7
hold buffers of the stage's repair  45           118
layer jumpers                       1,410 on     1,356 on
                                    1,183 nets   1,152 nets
setup after the jumpers             -0.408 ns    -1.344 ns
=================================== ============ ============

After the jumpers the worst path runs through a ``buf_2`` of the solver
(``u_chol_solve``, a placement buffer) that drives 0.258 pF with 1.948 ns of slew: the
jumper lengthened a net that the stage's repair had already sized. The stage repairs
slew, load and setup before the jumpers only.

Fix
---

The hook after the global route now repairs slew and load, then setup, on the jumpered
route, each followed by legalization and an incremental route (commit a79224e). A rerun of
this stage with that repair was under way when the machine was replaced, and its result
is not known.

Not run: detailed routing, the clock report on this tree's routed estimate.
