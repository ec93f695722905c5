signoff-6: the RTL of c921c1b, laid out from synthesis
======================================================

This run is the layout of the RTL of commit c921c1b, whose solver starts every slot idle
and whose register response is loaded only when a request is done (design review, G1).
``make signoff`` of commit ddfdf89 in build folder ``r1`` kept the synthesis, floorplan,
placement and clock tree stages of ``grt-28`` by their stamps (the same inputs) and ran
the global route stage with its diode round off and the detailed route on 12 threads.
That folder was then copied to ``r1b``, where ``make signoff SKIP_ECO=1`` of commit
c77ba53 (the same stage inputs; the four-state run's new count check besides) ran the
antenna stage, fill, the final report, the views on 4 threads, the sign-off command
with 8 jobs and the project's own checks. The timing ECO of the same route ran in ``r1``
and was stopped before its route ended (``eco-14``).

Verdict::

    SIGNOFF FAIL seatbf (not signed off): 23 passed; failed: routing, lvs, electrical, rebuilt; open: antenna, slack, goals

Stages
------

============================== =================================================
stage                          result
============================== =================================================
global route                   1 h 35 min, no overflow (met1 54 %, met2 45 %,
                               met3 47 %, met4 26 % of capacity), 12.6 m
repair on the routed estimate  the worst tenth of 2,912 failing endpoints:
                               -1.971 to -0.389 ns, 461 left (51 min); hold at
                               104 endpoints; 750 jumpers on 668 nets
detailed route                 1 h 48 min on 12 threads, 130,691 violations after
                               iteration 0, 14 after 18, then one met1 short
                               from iteration 21 to 25; 9.69 m of wire
last violation                 ``make route-fix`` stopped on DRT-1231 at
                               ``u_beam_apply/ready[42]`` nearby; its route of
                               the block again had 29,187 violations at 40 % of
                               its first iteration after 20 min, and was stopped
fill, final report, GDS        5 min
============================== =================================================

The short is between ``u_chol_solve/ent_re[10][18]`` and ``u_chol_solve/_21971_`` on met1
at (1497.2, 793.3) um, in the solver's centre. The sign-off's LVS finds it (10 of 11
items) and so does the routing check.

After the sign-off, ``flow/route_short.tcl`` (committed with this paragraph, its report parsing since
shared with ``route_fix.tcl`` unchanged; ``make route-short`` with
14 threads) took the two nets' wire up and routed them in detail on the
guides that the database keeps, with no global route and every other wire in place. Its
first pass stopped on the same DRT-1231 at ``u_beam_apply/ready[42]``; with that flop's
four nets cleared too (one of them the clock leaf ``clknet_3_3__leaf_u_beam_apply/gclk_17``)
the route went from 1,094 violations after iteration 0 to 338 (324 met3 spacing, 13
shorts) at iteration 4 and stayed there to iteration 11, when it was stopped at 20 min.
No database was written, so the short stays.

Results
-------

================================== ================== ==================
figure                             ``signoff-5``      ``signoff-6``
================================== ================== ==================
RTL                                G1 stage 5 reset   c921c1b (G1 mends)
global overflow                    0                  0
detailed route                     0 (21 iterations)  1 short (25 it.)
setup at ss, func                  -1.142 ns          -1.560 ns
failing endpoints, TNS             293, -60.1 ns      1,167, -311.1 ns
hold, worst                        +0.118 ns          +0.101 ns (shift, ff)
slew / load pins at ss             937 / 152          919 / 168
slew / load pins at ff             0 / 3              51 / 15
antenna nets                       1,967              1,895
clk skew / insertion at ss         290 ps / 3.459 ns  282 ps / 3.411 ns
stage 1 at ss                      +0.670 ns          +0.039 ns
cells counted by the size check    161,484            161,848
power                              174.2 mW           171.6 mW
================================== ================== ==================

The worst path runs from ``u_chol_solve/back_phase`` to
``u_lane0/g_late.g_enc[0].value[19]``. The worst slew pins are the select inputs
``u_lane1/_657_/S`` and ``u_lane1/_707_/S`` (3.677 ns at ss against 1.5 ns), which also
lead the list at ff (1.594 ns). The worst load is ``u_chol_solve/post_even_early[10]``
(610.3 fF against 341.5 fF at ss), one of the post targets that the G1 mend now clears,
and the SRAM ``dout0`` pins of ``u_cov_bank5`` carry up to 185 fF against their
27.56 fF. The project's clock report fails skew and insertion at ss in both modes and
passes at tt (178 ps, 1.943 ns) and ff (134 ps, 1.320 ns); stage 1 keeps 0.039 ns of
its 1.0 ns, with 35.1 % density within 100 um of the pivot unit.

Passing besides: lock, design, bench, size, structure, coverage, equivalence, placement,
gatesim (24 of 24, the random power-up seed included), mutants, grid, rtl, power,
crossings, macros, parasitics, corners, IR drop, exceptions, clocks, constrained and
sdc and DRC (3 of 3). ``routing`` and ``lvs`` fail on the short, ``electrical`` on the
slew at ff (51 pins) and two scan ports without a buffer (``scan_in[3]``,
``scan_out[7]``), whose pending rows named ``signoff-5``'s ports, and ``rebuilt`` on the
views of ``signoff-5`` that were still committed. The run took 80 min (4,822 s). The project's own checks: the floorplan check (122 passed, one listed
miss), ``macro-cross``, scan shift, the four-state run (``SOLVE_COUNT 00000003``),
``first-solve`` (60 states), ``solve-abort`` (63 runs), ``cut-read``, the port traces of
the final netlist (12 of 12, 557 s), the views' SDC check, ``model-arcs`` and its fault,
and the pin check passed; ``clock-report`` and ``stage1`` failed as above.

The figures are in ``runs/signoff.csv``, which this run wrote. Its views are committed in
``views/base`` (``make views-commit``), with the shift models beside the functional
ones, and ``signoff run --only rebuilt`` against this run's build then passed 13 of 13
items.

Not done: the timing ECO's routed database (``eco-14``), and the ECO revision's layout
and sign-off on this base (``eco-15``, stopped).
