clock-3: a faster trunk for clk
===============================

This run rebuilds the clock tree of ``clk`` on the current placement (commit 52ee0ac, placed
at a density of 0.42 with one site of padding) and measures each tree with
``make clock-report`` on placement parasitics. The build folder was seeded with the placed
database and stage stamps of a full flow run of the same commit, so only the clock-tree
stage ran. Tree 0 is the ``clock-2`` design as that run built it, on 5 threads. Trees A to D
were built with ``make cts NUM_CORES=3``, and tree C is committed (commit 42807f7). The
committed files, run once more through the stage on 3 threads, wrote a database identical
to that of tree C byte for byte, and ``make clock-report NUM_CORES=3`` on it gave the same
64 lines.

Where the insertion went
------------------------

The trunk of tree 0 was first built alone on the placed database, in a separate session
with the stage's own script at ss, and timed to its 324 inputs. Its latest input is a solver
gate in the south-west, at (629, 379) um, reached at 2.618 ns (late arrival, rising edge):

=====================================================  ========  =======
Segment                                                Arrival   Share
=====================================================  ========  =======
clock port, ``clk_root`` pair, 889 um to the trunk     0.556 ns  0.556 ns
``clk_trunk_0`` pair, 762 um to 7 branch inputs        0.939 ns  0.383 ns
``clk_trunk_1`` pair, 874 um                           1.266 ns  0.327 ns
``clk_trunk_2`` pair, 813 um to 5 branch inputs        1.581 ns  0.315 ns
``clk_trunk_10``, 299 um to 3 branch inputs            1.937 ns  0.356 ns
``clk_trunk_11``, 347 um to the hub                    2.166 ns  0.229 ns
hub ``clk_trunk_12``, 24 gates over 327 um             2.618 ns  0.452 ns
=====================================================  ========  =======

The arms on this path add up to 4.31 mm for 3.02 mm of Manhattan distance. The path climbs
to the west branch point at 832 um north and comes back south over two stages to gates that
lie below 400 um. The hub drives 24 gates with a slew of 0.48 to 0.51 ns at their clock
pins, and a ``sdlclkp_4`` is about 0.035 ns slower for every 0.1 ns of input slew.

Below the gates, the stage's log gave the latest branch mean as 3.761 ns before any delay
chain and 3.869 ns after six rounds of padding, and the branch means after repair ran from
3.783 to 3.969 ns. Each round padded every branch to the latest mean of that round. A branch
overshot by a fraction of a cell, or was slowed by the chains of its neighbours on the same
hub, and became the latest of the next round. The latest sink of the report,
``u_breath_detect/diff[22]``, sits behind a hub chain and three branch chain cells.

Design
------

The committed tree keeps the structure of ``clock-2``: a trunk of ``clkinv_16`` stages on
``clk_trunk`` from ``clk_root`` to the gates, taps and SRAM drivers, the tree builder below
them, and delay chains that bring every branch to the latest. It changes four things.

* A branch point still lies at the median of the driver and its four groups' centroids, but
  is held within the box between the driver and the centroid of the group whose inputs reach
  farthest from the driver, so the path to that group never turns back at the point.
* A stage whose arm is longer than 250 um is a pair, against 500 um before.
* A hub group (at most 24 inputs within 800 um) gets one hub cell for every 8 inputs, each
  at the centroid of its part and on the same arm net, instead of one cell for all. No net
  gets a second driver by this.
* Every round of branch chains pads to the latest mean of the first round, instead of the
  latest mean of the round.

The trunk of tree C has 137 cells in 110 stages, of which 27 are pairs::

    [INFO FLW-0940] trunk of 137 cells in 110 stages to 324 gates, taps and SRAM drivers
    [INFO FLW-0942] clk: 58 hubs, latest branch mean 3.572 ns, 6 hubs delayed
    [INFO FLW-0943] clk after repair: 2316 buffers and inverters, 271 clock gates, 324 branches, mean arrival 3.380 to 3.603 ns

The clock root and the 27 paired arms are nets with two drivers. The sign-off configurations
list them under ``[[allow]]`` with ``what = "drivers"`` by the name of the second cell,
``clk_root_pair`` and ``clk_trunk_*_pair``.

Trials
------

Each trunk was first timed alone, as above, on the same placed database. Latest and mean
input arrival at ss (late, rising edge), and the worst clock-pin slew at the gates:

=====  ====================================================  ========  ========  =========
Trunk  Change                                                latest    mean      gate slew
=====  ====================================================  ========  ========  =========
0      ``clock-2`` design                                    2.618 ns  2.308 ns  0.497 ns
1      branch points held towards the farthest group         2.531 ns  2.272 ns  0.497 ns
2      as 1, pairs on arms over 250 um                       2.548 ns  2.294 ns  0.496 ns
3      as 2, one hub for every 12 inputs (tree A)            2.484 ns  2.284 ns  0.496 ns
4      as 2, one hub for every 8 inputs (tree C)             2.488 ns  2.260 ns  0.348 ns
5      as 4, pairs on arms over 500 um                       2.577 ns  2.249 ns  0.348 ns
6      as 4, parts merged up to 60 sinks only (tree D)       2.577 ns  2.290 ns  0.339 ns
=====  ====================================================  ========  ========  =========

Pairs over 250 um were slower than over 500 um with single hubs (trunk 2), but faster by
0.09 ns once the hubs were split (trunks 4 and 5). Other trunks were timed and left out:

* Hubs of 8 inputs or more as pairs of ``clkinv_16``, on trunk 2, gave 2.402 ns, but the
  gates' input slew stayed at 0.503 ns, since the timer gives a pair's output no faster
  edge, and each such hub became a net with two drivers.
* One hub for every 6 inputs, on trunk 4, gave 2.552 ns with a gate slew of 0.292 ns.
* With paired hubs on trunk 2, eight groups at a branch point gave 2.553 ns against
  2.402 ns, and branching at the first stage of a long arm instead of at its end lowered the
  mean to 2.088 ns but put 8 stage inputs on the root net and raised the latest to 2.694 ns.
* A ``clkbuf_16`` in place of the inverter towards groups that reach 300 um less than the
  farthest, on trunk 1, gave 2.761 ns, since it turned hubs on the latest path into
  ``clkbuf_16``.
* Pairing every stage whose subtree was within 0.08 ns of the latest and unpairing those
  0.25 ns earlier, over four rounds of timing on trunk 3, gave 2.548 ns.

A line of ``clkinv_16`` stages from a second root at the clock pin to the far north-west
gates, 4.6 mm away, with nothing else on it, shows what the trunk can reach there. From the
first stage's input to the line's end it took 1.18 ns with four pairs, 1.41 ns with six
pairs, 1.74 ns with six single cells and 1.09 ns with four stages of four cells.

Each tree was then built by the stage and reported. Skew and insertion of ``clk``, the same
in both modes:

=====  ===============================================  =======  ========  =======  ========  =======  ========  ======
Tree   Change                                           ss skew  ss ins.   tt skew  tt ins.   ff skew  ff ins.   passed
=====  ===============================================  =======  ========  =======  ========  =======  ========  ======
0      ``clock-2`` tree                                 199 ps   3.783 ns  148 ps   2.202 ns  128 ps   1.555 ns  62
A      trunk 3                                          200 ps   3.692 ns  146 ps   2.150 ns  136 ps   1.519 ns  62
B      as A, chains padded to the first round's latest  228 ps   3.522 ns  162 ps   2.062 ns  148 ps   1.463 ns  62
C      as B, trunk 4                                    222 ps   3.431 ns  150 ps   2.002 ns  138 ps   1.423 ns  62
D      as C, trunk 6                                    n/a      n/a       n/a      n/a       n/a      n/a       n/a
=====  ===============================================  =======  ========  =======  ========  =======  ========  ======

Tree D was not reported. Its stage gave a latest branch mean of 3.600 ns before padding and
3.411 to 3.630 ns after repair, both later than tree C. Sink slew at tt and the worst port
register against the mean arrival:

=====  =============  ==========  ==========  ==========
Tree   sink slew tt   port ss     port tt     port ff
=====  =============  ==========  ==========  ==========
0      115 ps         -0.084 ns   +0.069 ns   +0.064 ns
A      115 ps         -0.074 ns   +0.071 ns   +0.070 ns
B      115 ps         -0.086 ns   +0.085 ns   +0.079 ns
C      115 ps         +0.083 ns   +0.075 ns   +0.071 ns
=====  =============  ==========  ==========  ==========

In tree A the latest mean before padding fell from 3.761 to 3.662 ns, and padding raised it
to 3.771 ns over six rounds as before. With the first round's latest as the target (tree B),
the fifth round added no cell and ended the padding with 556 delay cells against 919, and
the latest branch mean after repair was 3.695 ns. Skew rose from 200 to 228 ps, since the
sixth round, which rounds to the nearest cell, was no longer reached. Smaller hubs (tree C)
lowered the gates' input slew and took the latest mean before padding to 3.572 ns.

In tree C the branches that set the target are gate parts of more than 60 sinks, such as
``u_snap_in/u_cg/u_gate_5`` (66 sinks, 3.559 ns), below which the tree builder stops at 15
sinks a leaf and builds three levels, its root driving eight leaves in 0.38 ns against
0.30 ns for four. Tree D merged small parts only up to 60 sinks, which gave 350 trunk inputs
against 324, and its trunk reached its latest input 0.09 ns later, more than the deeper
subtrees had cost.

Results
-------

Clock report of tree C against that of tree 0, on placement parasitics:

=============  =====  ========  ====================  =========  ===========
Corner         Tree   clk skew  clk insertion (mean)  sink slew  port offset
=============  =====  ========  ====================  =========  ===========
ss_100C_1v60   0      199 ps    3.783 (3.686) ns      n/a        -0.084 ns
ss_100C_1v60   C      222 ps    3.431 (3.319) ns      n/a        +0.083 ns
tt_025C_1v80   0      148 ps    2.202 (2.133) ns      115 ps     +0.069 ns
tt_025C_1v80   C      150 ps    2.002 (1.927) ns      115 ps     +0.075 ns
ff_n40C_1v95   0      128 ps    1.555 (1.491) ns      n/a        +0.064 ns
ff_n40C_1v95   C      138 ps    1.423 (1.352) ns      n/a        +0.071 ns
=============  =====  ========  ====================  =========  ===========

The report passes 62 of 64 items, and again only the insertion at ss fails, in func and
shift::

    PASS skew ss_100C_1v60 func clk 222 ps over 12473 sinks, 3.209 ns at u_lane0/g_final[1].g_used.mid_sum[38]$_DFF_P_/CLK to 3.431 ns at u_chol_solve/u_square/mid_sum[21]$_DFF_P_/CLK, target 250 ps
    FAIL insertion ss_100C_1v60 func clk 3.431 ns at u_chol_solve/u_square/mid_sum[21]$_DFF_P_/CLK, mean 3.319 ns, target 3.00 ns
    PASS sink slew tt_025C_1v80 func clk worst 115 ps at u_breath_detect/map_valid$_DFF_PN0_/CLK, target 150 ps at tt
    PASS port registers ss_100C_1v60 func clk 247 registers, worst +0.083 ns from the mean 3.319 ns at u_breath_detect/map_valid$_DFF_PN0_, target 0.500 ns
    PASS slew ss_100C_1v60 func clk worst 0.47 ns at clk_trunk_105_pair/A, limit 1.50 ns, over 18459 pins on 2560 nets

The stage's own figures, from its log:

======================================  ==========  ==========
Figure                                  tree 0      tree C
======================================  ==========  ==========
trunk cells and stages                  97 in 85    137 in 110
hubs of ``clk``                         33          58
latest branch mean before padding       3.761 ns    3.572 ns
delay cells                             986         476
branch means after repair               3.783 to    3.380 to
                                        3.969 ns    3.603 ns
buffers and inverters of ``clk``        2,785       2,316
setup WNS after repair                  -0.062 ns   +0.004 ns
hold buffers                            536         584
stage time (ORFS elapsed)               6:24, 5     5:54, 3
                                        threads     threads
======================================  ==========  ==========

Not reached
-----------

Insertion at ss is 0.43 ns over the target. In tree C the trunk reaches its latest input at
2.488 ns (late), the gate and the tree builder's two levels take 1.0 to 1.09 ns more, and
the branches end within 0.23 ns of each other. The trunk reaches the west branch point at
(765, 619) um at 1.55 ns, and spends 0.94 ns more to fan out to the gates of the west
column over three levels. The line above puts the far north-west gates, 4.6 mm from the pin, at about 2.0 ns
with a hub, so 3.0 ns needs a trunk that fans out the west on the way there rather than
after it. Trials of that kind (branching at the first stage of an arm, eight groups at a
branch point) lost more on the loaded root and branch nets than they gained.

Not checked
-----------

All figures use placement parasitics, in which every clock net is estimated as met3 without
the trunk's wide rule. No global or detailed route was run on the new tree, and the sign-off
``structure`` and ``clocks`` checks, which would read the new ``[[allow]]`` entry, were not
run; the configurations were only validated. Tree 0 was built on 5 threads and the others on
3, and the clock reports of trees 0 to C ran on 2 threads beside a single-thread timing
session. The trunk sessions read the Liberty of ss only, without the stage's enable repair.
``make clock-report-fault`` was not run on the new tree.
