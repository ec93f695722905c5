grt-14: the heavier reserve on the current RTL, and the clock nets it sent round the centre
=========================================================================================

This run synthesizes, places and builds the tree of ``clock-2`` for the current RTL
(commit 3fdc08a, without padding, at a placement density of 0.35) and routes globally
with route-1's reserve of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, the trunk's wide rule
taken off for the global route and put back after it, 30 rounds of rip-up and the flow
of commit 3794aac for the stage and its hooks (the setup repair after the jumpers on the
worst tenth of the failing endpoints). Synthesis to the tree ran on 8 threads, the
global route stage on 6. It is the start of ``route-5``.

Global route
------------

The route converged where ``grt-10`` on the RTL before port b's change did not, and
no trunk rule was dropped::

    met1            755868        456580           60.40%             1 /  0 / 50
    met2            854521        468180           54.79%             0 /  2 / 104
    met3            891413        471490           52.89%             1 /  1 / 65
    met4            598739        171027           28.56%             0 /  1 / 15
    Total          3100541       1567277           50.55%             2 /  4 / 234
    [INFO GRT-0018] Total wirelength: 14421690 um

The same stage with 50 rounds (run on the same tree beside it, and stopped in its repair)
ended at 63 tracks, so the flow now takes 50 rounds.

============================================ ============ ============
figure                                       ``grt-10``   ``grt-14``
============================================ ============ ============
legalized half-perimeter wire                8.10 m       7.94 m
overflow after 30 rounds                     4,014        234
trunk rules dropped                          6 in 2 h     none (off)
wire length                                  n/a          14.42 m
setup before the stage's repair              n/a          -4.511 ns
setup after the stage's repair               n/a          -0.856 ns
endpoints failing after repair               n/a          2,009
hold buffers                                 n/a          325
layer jumpers                                n/a          707 on 627 nets
setup at the end of the stage                n/a          -0.898 ns
hold at ff at the end of the stage           n/a          -0.014 ns
nets over the antenna ratio (estimate)       n/a          2,035
============================================ ============ ============

Clock nets
----------

Setup before the repair was 3 ns worse than on placement parasitics, where the tree's
repair had left +0.003 ns, and the repair stalled at -0.89 ns on the scale unit's
multiplier. The cause is the clock. The rounds of rip-up sent trunk nets round the
congested centre on met3 and met4, and the guides of ``clk_trunk_0`` covered 8.5 mm for
965 um between its pins, north past the centre and back. On the routed estimate the
latest solver flops were clocked at 5.50 ns against 3.72 ns on placement parasitics.

Routed alone on an empty grid with the same reserve, the clock nets take short routes
(``clk_trunk_0`` 1.3 mm of guide). Their guides were written into the main route's guide
file in place of the detoured ones and read back, which rewrote the database's guides and
the routes that the timer reads. On the stage's final netlist that took setup at ss from
-0.898 to -0.477 ns and TNS from -538 to -6 ns on the routed estimate, with hold at ff
-0.066 ns (TNS -0.08 ns)::

    before slow: setup wns -0.898 ns, tns -538.34 ns, hold wns 0.478 ns, tns 0.00 ns
    after slow: setup wns -0.477 ns, tns -5.98 ns, hold wns 0.115 ns, tns 0.00 ns
    after fast: setup wns 4.409 ns, tns 0.00 ns, hold wns -0.066 ns, tns -0.08 ns

The database with those guides is the start of ``route-5``. Its repair was made against
the detoured clock, so its hold buffers and resizing answer a skew that the detailed
route will not have. The flow now routes the clock nets alone before the main route and
swaps their guides in before the stage's repair (commit 02e8a6a, ``GRT_CLOCK_FIRST``).

Not run: the clock report on the routed estimate (the report reads placement or
extracted parasitics only), ``make stage1`` on this database.
