place-4: the committed placement of the restructured solver
===========================================================

This run is ``make place`` on commit 14b9cba, from an empty build folder at 8 threads. It
repeats ``place-3`` with its settings committed: the core sized from ``CELL_AREA =
1190000``, both placements on a 256 x 256 bin grid, the placement improver off, and setup
repair on placement parasitics after detailed placement (``flow/place_repair.tcl``). The
RTL is that of commit a4002ee, whose solver is logically the same as ``place-3``'s.

.. image:: place-4.png
   :width: 100%

Macros are grey, standard cells blue, soft blockages over the slots hatched, and the
signal pins red.

Results
-------

Slack is at ss_100C_1v60 with 5 % OCV, 0.4 ns of uncertainty, scan flops and clock gates,
on placement parasitics and ideal clocks, timed by the project's own script.

=============================== ======================== ========================
figure                          ``place-2`` (c754461)    ``place-4`` (14b9cba)
=============================== ======================== ========================
setup WNS at ss                 -2.66 ns                 -0.084 ns
setup TNS at ss                 -2993 ns                 -0.631 ns
failing endpoints               2350                     21
hold, worst of ss and ff        met                      0.107 ns
synthesized cells               191,077                  172,376
core                            3404.5 x 1708.2 um       3267.8 x 1640.2 um
utilization at the floorplan    45.7 %                   45.6 %
global placement                snapshot at 0.20         0.10 at iteration 482
=============================== ======================== ========================

The 21 failing endpoints are lane 0 (13), lane 1 (4) and the solver (4), and the worst
groups are the scale unit's result into the lanes' input registers::

     3   -0.084  u_chol_solve/u_scale/mid_sum -> u_lane0/in_x
     2   -0.061  u_chol_solve/u_scale/mid_sum -> u_lane1/in_x
     1   -0.050  u_chol_solve/u_scale/in_y -> u_chol_solve/u_scale/mid_carry

The recurrence stages meet timing: stage 2 (``u_pivot/rec_s1_*`` into lane 0) and stage 5
(``rec_s5_*``) have no failing endpoint, and stage 1 keeps 2.4 ns in the unit synthesis
(``solver-stages.rst``).

The setup repair resized 153 cells, added 7 buffers and cloned one gate::

    final |       0 |     153 |        7 |      1 |     7 |    +0.0% |   -0.055 |      -27.1 |       -0.1 |      2 | u_lane0/in_x\[2\]\[3\]$_DFF_P_/D

The floorplan and scan check passed all 123 items. The seven ``clk`` chains hold 1,791
flops each and chain 7 holds the 86 ``pclk`` flops. Region densities and channel mouths:

============== ======= ============= =====
region         density mouth         nets
============== ======= ============= =====
west column    52.1 %  upper west    538
open part      54.9 %  upper east    132
upper channel  53.1 %  lower west    769
lower channel  57.5 %  lower east    352
east column    56.1 %
south window   49.4 %
============== ======= ============= =====

Global placement took 10 min 15 s, resizing 5 min 17 s, and detailed placement with the
repair 5 min 12 s.

Not checked
-----------

Timing here has no clock tree and no routing. The trial on ``place-2`` (``cts-grt-1.rst``)
showed that the tree misses its skew and insertion targets and that global routing
overflows in the middle band, and neither has been fixed yet.
