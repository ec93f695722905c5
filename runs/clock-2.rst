clock-2: a shorter clock path for clk
=====================================

This run rebuilds the clock tree of ``clk`` on the placed database of ``grt-9`` (current
RTL, designed trunk of ``clock-1``) with ``make cts`` and measures each tree with
``make clock-report`` on placement parasitics. The build folder was seeded with the
results and stage stamps of ``grt-9``, so only the clock-tree stage ran. Seven trees were
built, and the last one is committed (commit 6a3f732). Trees 3 to 5 ran on 3 threads
beside a clock report on 1 thread, the others on 4 threads. The committed stage was run
twice more on 4 threads, after its trunk message and one comment were changed, and each
time its log and clock report repeated those of tree 7 line for line.

Where the insertion went
------------------------

The latest sink of the ``grt-9`` tree at ss is a lane register at (723, 703) um. Its
clock path, as midway arrivals at ss on the report's constraints, timed in a separate
session on the same database:

=====================================================  ========  =======
Segment                                                Arrival   Share
=====================================================  ========  =======
clock port and ``clk_root``, 1.08 mm to the trunk      0.61 ns   0.61 ns
eight ``clkinv_16`` stages to the hub                  2.46 ns   1.85 ns
hub chain (one ``clkbuf_8``)                           2.66 ns   0.20 ns
hub ``clk_trunk_23``, a ``clkbuf_16`` with 7 inputs    3.04 ns   0.38 ns
branch chain (one ``clkbuf_2``)                        3.32 ns   0.27 ns
gate ``u_lane1/u_cg/u_gate_5``                         3.63 ns   0.31 ns
tree builder's root buffer                             3.97 ns   0.34 ns
H-tree buffer and leaf wire                            4.33 ns   0.36 ns
=====================================================  ========  =======

The hub lies 3.08 mm of Manhattan distance from the root, but the arms on the path add up
to 4.17 mm. Every halving of the inputs costs a stage, and the last four stages lie
within 450 um of each other next to the hub, where the path doubles back. Before any
chain, the trunk reached its 189 inputs between 2.04 and 2.83 ns at ss. Below them the
tree builder's subtree took 0.72 ns on average for parts under 40 sinks and up to
1.35 ns for the two parts of 229 and 239 sinks, which need a second H-tree level. The
stage's latest branch mean before padding was 4.354 ns (late arrival), and the rounds of
padding raised it to 4.414 ns.

Design
------

The committed tree keeps the structure of ``clock-1``: a trunk from ``clk_root`` to the
gates, taps and SRAM drivers, the tree builder below them, and delay chains that bring
every branch to the latest. It differs as follows.

* Gate and tap parts hold at most 60 sinks within a half perimeter of 250 um, against 250
  sinks within 400 um. The eight gates of ``clk`` become 263 (255 clones), and the trunk
  has 321 inputs. In tree 4 the subtree below a part took at most 1.02 ns at ss.
* A branch point serves up to four groups, two halvings deep, and lies at the median of
  the driver and the groups' centroids. An arm longer than 1.1 mm is divided evenly
  between stages, instead of a full 1.1 mm step and a short remainder.
* A stage whose arm is longer than 500 um is two ``clkinv_16`` side by side on the same
  input and output nets. ``clk_root`` has a second ``clkbuf_16`` (``clk_root_pair``) on
  its nets. A hub is one cell and drives at most 24 inputs within 800 um.
* The chain delay is modelled as a first cell and further cells, both measured again on
  every round from the branches padded in the round before. Over the trials the first
  cell measured 0.19 to 0.33 ns at ss (late) and the further cells 0.16 to 0.21 ns, since
  the first takes the hub's slow edge. Six rounds run, the first at four fifths of the gap
  and the last to the nearest cell.
* No hub chain is put in front of a hub whose input net is driven by a pair. Such hubs are
  balanced by their branch chains only.
* At the end of the stage the log gives the spread of branch means and the cells of each
  tree (``FLW-0943``), and the trunk message counts cells and stages apart::

      [INFO FLW-0940] trunk of 86 cells in 75 stages to 321 gates, taps and SRAM drivers
      [INFO FLW-0943] clk after repair: 2694 buffers and inverters, 263 clock gates, 321 branches, mean arrival 3.766 to 3.941 ns

Trials
------

Skew and insertion of ``clk`` from the clock report. Both modes give the same figures:

=====  ==============================================  =======  ========  =======  ========  =======  ========  ======
Tree   Change                                          ss skew  ss ins.   tt skew  tt ins.   ff skew  ff ins.   passed
=====  ==============================================  =======  ========  =======  ========  =======  ========  ======
grt-9  tree of ``grt-9``                               223 ps   4.327 ns  203 ps   2.546 ns  174 ps   1.790 ns  62
1      arms divided evenly, branch points of four      319 ps   3.972 ns  231 ps   2.341 ns  177 ps   1.655 ns  60
       groups, pairs on arms over 500 um, hubs of
       16 inputs within 800 um
2      as 1, parts of 60 sinks within 250 um,          326 ps   4.020 ns  225 ps   2.360 ns  181 ps   1.671 ns  60
       paired hubs of 24 inputs
3      as 2, chain cell taken as 0.24 ns, six rounds   353 ps   3.881 ns  212 ps   2.259 ns  174 ps   1.604 ns  60
4      as 3, second root buffer, first and further     324 ps   3.854 ns  196 ps   2.223 ns  165 ps   1.574 ns  60
       chain cells measured on every round
5      as 4, delays recomputed before each round       n/a      n/a       n/a      n/a       n/a      n/a       n/a
6      as 4, single hubs                               331 ps   3.732 ns  199 ps   2.178 ns  140 ps   1.538 ns  60
7      as 6, no hub chain behind a pair                184 ps   3.757 ns  171 ps   2.211 ns  155 ps   1.572 ns  62
=====  ==============================================  =======  ========  =======  ========  =======  ========  ======

Tree 5 was not reported, since its stage log was identical to that of tree 4. Sink slew
at tt and the worst port register against the mean arrival, for the same trees:

=====  =============  ==========  ==========  ==========
Tree   sink slew tt   port ss     port tt     port ff
=====  =============  ==========  ==========  ==========
grt-9  119 ps         -0.095 ns   +0.074 ns   +0.074 ns
1      119 ps         -0.176 ns   -0.091 ns   +0.063 ns
2      113 ps         -0.186 ns   +0.118 ns   +0.103 ns
3      113 ps         -0.191 ns   +0.104 ns   +0.093 ns
4      113 ps         +0.103 ns   +0.099 ns   +0.090 ns
6      113 ps         -0.127 ns   +0.076 ns   +0.063 ns
7      113 ps         -0.090 ns   +0.083 ns   +0.080 ns
=====  =============  ==========  ==========  ==========

Trees were first compared by building the trunk alone on the placed database and timing
its inputs at ss. The grt-9 trunk reached its latest input at 2.83 ns, and the trunk of
tree 1 at 2.38 ns. On the same placement, branch points of four groups gained 0.16 ns
over two, pairs on the long arms 0.19 ns, and the second root buffer 0.07 ns. Without
pairs and the second root buffer, the trunk of tree 7 reached 2.79 ns. Branch cells kept
single and branch points at the median of the two halves were slower, and a root that
fans out at once gained nothing.

In trees 1 to 5 the padding did not settle. In trees 1 and 2 a chain cell was taken as
0.17 ns, but at ss the first ``clkbuf_2`` of a chain costs about 0.3 ns, so each round
overshot the latest branch by up to one cell and the next round chased the new latest. In
tree 2 the latest branch mean rose from 3.674 to 4.216 ns over four rounds, with 1,126
chain cells. Tree 3 took a cell as 0.24 ns and still rose by 0.35 ns. From tree 4 the
first and further cells are measured apart. Trees 4 and 5 still rose by 0.41 ns, through
the branches described below, and in tree 7 the latest mean moved from 3.788 to 3.853 ns
over six rounds.

In trees 1 to 6 the clock report also found branches up to 0.3 ns earlier than the stage
had measured them, mostly in the north-east (``u_breath_detect``, ``u_bf_regs``,
``clk_tap_46``). In tree 3 the stage gave ``clk_tap_46`` a mean of 3.965 ns (late) after
repair, while a new session on the written database gave 3.707 ns with the stage's own
procedure, on one corner or two and with either constraint file. Recomputing all delays
before each round (tree 5) changed nothing. Each such branch that was traced (trees 1, 3
and 4) sat behind a net with two drivers whose loads the stage had edited: a paired hub
that took branch chains, or a pair that fed a hub chain. Tree 6 kept the hubs single, and
tree 7 left the hub chain off hubs behind a pair. In tree 7 the stage's last spread (3.766
to 3.941 ns, late) and the report agree. The cause inside the timer was not found.

Results
-------

Clock report of tree 7 against that of ``grt-9``, both on placement parasitics. Port
registers are those captured from the snapshot or APB inputs or launching to the beam,
map or APB outputs, against the mean arrival of their clock:

=============  =======  ========  ====================  =========  ===========
Corner         Tree     clk skew  clk insertion (mean)  sink slew  port offset
=============  =======  ========  ====================  =========  ===========
ss_100C_1v60   grt-9    223 ps    4.327 (4.202) ns      178 ps     -0.095 ns
ss_100C_1v60   clock-2  184 ps    3.757 (3.670) ns      169 ps     -0.090 ns
tt_025C_1v80   grt-9    203 ps    2.546 (2.441) ns      119 ps     +0.074 ns
tt_025C_1v80   clock-2  171 ps    2.211 (2.127) ns      113 ps     +0.083 ns
ff_n40C_1v95   grt-9    174 ps    1.790 (1.704) ns      92 ps      +0.074 ns
ff_n40C_1v95   clock-2  155 ps    1.572 (1.492) ns      87 ps      +0.080 ns
=============  =======  ========  ====================  =========  ===========

The report passes 62 of 64 items. Only the insertion at ss fails, in func and shift::

    PASS skew ss_100C_1v60 func clk 184 ps over 12413 sinks, 3.573 ns at u_lane1/in_x[3][9]$_DFF_P_/CLK to 3.757 ns at u_beam_apply/sol_zone_q[0]$_DFF_P_/CLK, target 250 ps
    FAIL insertion ss_100C_1v60 func clk 3.757 ns at u_beam_apply/sol_zone_q[0]$_DFF_P_/CLK, mean 3.670 ns, target 3.00 ns
    PASS sink slew tt_025C_1v80 func clk worst 113 ps at u_lane1/in_x[3][1]$_DFF_P_/CLK, target 150 ps at tt
    PASS port registers ss_100C_1v60 func clk 247 registers, worst -0.090 ns from the mean 3.670 ns at u_snap_in/port_data[140]$_DFF_P_, target 0.500 ns
    PASS slew ss_100C_1v60 func clk worst 0.53 ns at clk_trunk_60_pair/A, limit 1.50 ns, over 19147 pins on 2946 nets

The stage's own figures, from its log:

======================================  ==========  ==========
Figure                                  ``grt-9``   clock-2
======================================  ==========  ==========
trunk inputs (gates, taps, SRAM)        189         321
clock gates of ``clk``                  148         263
delay cells                             499         881
buffers and inverters of ``clk``        n/a         2,694
latest branch mean before padding       4.354 ns    3.788 ns
setup WNS before repair                 -0.591 ns   -0.693 ns
endpoints failing before repair         744         1,017
setup WNS after repair                  -0.107 ns   -0.149 ns
hold buffers                            459         594
stage time (ORFS elapsed, 4 threads)    5:05        6:08 to 6:26
======================================  ==========  ==========

``check_placement`` passes at the end of the stage, and the repair after the tree runs as
before. The sink of the latest arrival is now in a padded branch near the root. In the
far west the hub outputs for ``u_lane0/u_cg/u_gate`` and ``u_chol_solve/u_cg/u_gate``
switch at 2.37 and 2.46 ns at ss, after the two root buffers (0.51 ns), three paired
stages over 2.8 mm of arms and two single stages.

Not reached
-----------

Insertion at ss is 0.76 ns over the target. With the subtree below a gate at 0.9 to
1.0 ns, 3.0 ns needs the trunk to reach the far-west gates by about 1.9 ns, against 2.37
to 2.46 ns now. In a trial session, a straight line of four paired stages from
``clk_root`` to the far south-west hub, with no side loads and nothing else on
``clk_root``, reached that hub's output at 2.16 ns, so the trunk alone cannot close the
gap. The gate (``sdlclkp_4``, 0.31 ns) and the tree builder's two levels below it are the
other half of the path.

Not checked
-----------

All figures use placement parasitics, in which every clock net is estimated as met3
without the trunk's wide rule, and the parallel drivers are timed by the estimator's own
model of a net with two drivers. No global or detailed route was run on the new tree, so
the clock on routed parasitics, the repair at global route and the sign-off ``clocks``
check were not seen, nor whether the router keeps the pairs' outputs as one net without
DRC. The 255 gate clones were not checked by the sign-off equivalence and clock checks.
The pairs make nets with two drivers, which the sign-off ``structure`` check may report
as badly driven; if it does, the pair becomes one stronger driver or is listed with its
reason.
``make clock-report-fault`` was run on the committed tree and failed on its 1 ps targets
as intended.
