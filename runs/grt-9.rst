grt-9: the current RTL and clock tree, routed globally
======================================================

This run synthesizes, places, builds the tree and routes globally at commit 19e8f61 on
4 threads from an empty build folder: the RTL with both changes since the freeze (the
APB access phase and the term-post split), the designed clock trunk of ``clock-1``, the
solver centre spread off, and the global route's lighter adjustments (0.25, 0.2, 0.05
and 0.05). It is the base for the next detailed route.

Results
-------

Synthesis gives 170,862 cells. The legalized placement's half-perimeter wire is 8.10 m,
against 8.23 m for ``grt-6`` and 8.62 m for ``grt-8``. The clock report on placement
parasitics (``make clock-report``) passes 62 of 64 items::

    PASS skew ss_100C_1v60 func clk 223 ps over 12413 sinks
    FAIL insertion ss_100C_1v60 func clk 4.327 ns ..., mean 4.202 ns, target 3.00 ns
    PASS skew tt_025C_1v80 func clk 203 ps over 12413 sinks
    PASS sink slew tt_025C_1v80 func clk worst 119 ps ..., target 150 ps at tt
    PASS port registers tt_025C_1v80 func clk 247 registers, worst +0.074 ns from the mean 2.441 ns
    PASS skew ff_n40C_1v95 func clk 174 ps over 12413 sinks

The two failures are the insertion at ss in func and shift. The global route had no
overflow after its rounds of rip-up and took 12 minutes; it dropped the trunk's wide rule
on one net to relieve congestion::

    Total          3677846       1454485           39.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 13273495 um
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_48

=================================== ============ ============ ============
figure                              ``grt-6``    ``grt-8``    ``grt-9``
=================================== ============ ============ ============
overflow                            38           18           0
wire length                         13.44 m      14.50 m      13.27 m
setup before the stage's repair     -1.733 ns    -2.876 ns    -1.479 ns
setup after repair                  -0.185 ns    -0.742 ns    -0.035 ns
endpoints failing after repair      52           2,262        5
hold buffers of the stage's repair  152          212          45
setup after the antenna round       not ended    -1.993 ns    -1.196 ns
=================================== ============ ============ ============

The antenna round of commit 19e8f61 put layer jumpers on 1,183 nets and, for the 1,611
violations left, 7,076 diodes, which left 291 nets over the ratio on the estimate and took
setup on the routed estimate from -0.035 to -1.196 ns::

    [INFO GRT-0302] Inserted 1410 jumpers for 1183 nets.
    [INFO GRT-0012] Found 1611 antenna violations.
    [INFO GRT-0015] Inserted 7076 diodes.
    [INFO FLW-0940] slow corner: setup wns -1.196 ns, tns -76.0 ns, hold wns 0.507 ns, tns 0.00 ns

Because the diodes cost as much in ``grt-8``, the round at global route now places
jumpers only, and what is left goes to the repair on the routed wire after detailed
routing (commit 7bd96f6). The stage was run again with that change on the same tree and
thread count. Its global route and repair repeated exactly (13,273,495 um of wire, the
repair's last row at -0.035 ns on 5 endpoints), and the jumpers alone took setup to
-0.408 ns, with 1,249 nets left over the ratio on the estimate for the later repair::

    [INFO GRT-0302] Inserted 1410 jumpers for 1183 nets.
    [INFO ANT-0002] Found 1249 net violations.
    [INFO FLW-0940] slow corner: setup wns -0.408 ns, tns -4.6 ns, hold wns 0.500 ns, tns 0.00 ns
    [INFO FLW-0940] fast corner: setup wns 3.866 ns, tns 0.0 ns, hold wns 0.150 ns, tns 0.00 ns

Its database is the start of the next detailed route.

The synthesized netlist gives the traces recorded from the frozen RTL on all twelve
bench runs, port by port and cycle by cycle::

    port_trace: PASS (12 runs as recorded)

``make stage1`` on the database of ``grt-9b``, run later on one thread with the placement
estimate, gives recurrence stage 1 its 1.0 ns of setup slack at ss, and the density
around the pivot unit stays well under 55 %::

    PASS stage 1 setup slack at ss: 1.423 ns into 73 registers (at least 1.0 ns kept), placement estimate
    PASS density within 100 um of the pivot unit: 34.7 % (below 55 %), 1155 x 575 um at 1060 803 um, 5159 pivot cells

Not run: detailed routing, any routed timing, the clock report on routed parasitics.
