signoff-4: the timing ECO's database through sign-off
=====================================================

This run is ``make signoff`` of trial commit ad98062: the flow of commit 36c8eb2 with
signoff-3's RTL (before the G1 reset), the timing ECO stage on (``SKIP_ECO=0``,
``ECO_GLOBAL_ROUTE=1``) and the routing and LVS rows taken out of ``signoff/pending``. Its
build folder held ``signoff-3``'s stages up to the detailed route, whose stamps match. The
ECO stage was run by hand as ``eco-8`` with the stage's own script and settings, and its
result was copied in as ``5_2_eco.odb`` after ``make`` had written the stage's stamp, so
that ``make signoff`` went on from the antenna stage (report only), fill, the final report,
the views and the sign-off command on 8 threads with the project's checks beside it.

Verdict
-------

::

    SIGNOFF FAIL seatbf (not signed off): 24 passed; failed: gatesim, rebuilt; open: antenna,
    slack, electrical, goals; not applicable: frozen, levels, faults, record

``record`` wrote the run's 16 figures to the trial checkout's ``runs/signoff.csv``. They
are not committed, since the committed file holds the figures of ``signoff-3``, the last
sign-off of the head flow. Those that differ: setup at ss, wire length (10.85 m) and the
figures above.

Results
-------

::

    FAIL  rebuilt      0 of 5 items passed
    PASS  lock, design, bench, size, structure, coverage, equiv, mutants, grid, power,
          placement, rtl, crossings, ir, lvs, parasitics, corners, macros, exceptions,
          constrained, clocks, sdc, drc, routing
    OPEN  antenna      0 of 1 items passed
            fail nets: 2210 nets break an antenna rule
    FAIL  gatesim      15 of 24 items passed
            fail final/test=resets: fails from seed2: BENCH FAIL resets: apb op 235: read 008
            gave 00000801, expected 00000001
    OPEN  electrical   7 of 19 items passed
            fail slew/func/ss_100C_1v60: 1479 pins over; worst u_chol_solve/_72960_/A 15.61 ns
            fail capacitance/func/ss_100C_1v60: 186 pins over; worst place36266/X 1124 fF
    OPEN  slack        41 of 45 items passed
            fail setup/func/ss_100C_1v60: -9.7292 ns, u_lane1/g_final[2].g_used.out_value[6]$_DFF_P_/Q
            to u_chol_solve/a_hold[3][44]$_DFFE_PP_/D; 2097 of 32531 endpoints miss, by 3804 ns
            fail setup/func/tt_025C_1v80: -0.81174 ns; 81 of 32531 endpoints miss
            fail hold/func/ff_n40C_1v95: -0.00087 ns, u_snap_in/in_data[129]$_DFF_PN0_/Q to
            u_snap_in/port_data[134]$_DFF_P_/SCD; 1 of 32492 endpoints miss

=============================== ======================== ========================
figure                          ``signoff-3``            ``signoff-4``
=============================== ======================== ========================
router violations               20 (one net)             0
LVS                             one short (net38032)     passes
``make macro-cross``            13 segments              passes
setup at ss, func               -4.043 ns                -9.729 ns
endpoints failing setup at ss   2,388 of 32,531          2,097 of 32,531
setup TNS at ss                 -1,807 ns                -3,804 ns
setup at tt                     met                      -0.812 ns (81 endpoints)
hold, worst                     +0.104 ns at ff          -0.00087 ns at ff (one)
pins over the slew limit at ss  1,456                    1,479
pins over the load limit at ss  262                      186
nets over the antenna ratio     1,998                    2,210
gate simulation                 passes                   fails at seed 2 (G1)
clock skew at ss, routed        314 ps                   318 ps
clock insertion at ss, routed   3.573 ns                 3.552 ns
recurrence stage 1 at ss        -0.154 ns                0.785 ns
``make views-sdc-check``        fails (263 ports)        passes (36 of 36)
=============================== ======================== ========================

The route is clean and LVS passes for the first time on the head flow, but setup at ss
is more than twice as bad. The worst path is ``eco-8``'s: the ECO's new global route sent
``net42309`` 8,121 um round the overflow below the weight banks after the repair had run,
and its driver and the inverter after it carry the worst slew of the block (15.6 ns).
The same few long nets set the slew and load figures. The ECO stage needs a repair on its
new global route's estimate before the detailed route, and the stage is off again.

Gate simulation from random state fails at seed 2 on 9 runs of the final netlist, with
``STATUS`` reading 0x801 where 0x001 is expected: the pivot flag of an abandoned first
solve. That is G1 on the base RTL, which this trial keeps; the head RTL resets
``rec_s5_valid`` but has not been laid out. The one hold miss at ff (0.87 ps, a scan
path inside ``u_snap_in``) is new with the ECO's cells.

The project's own checks: ``check-floorplan`` (chains 1,780 and 1,781 flops, 0.1 %
spread), ``scan-shift``, ``xprop``, ``port-trace-compare`` (12 runs as recorded on the
final netlist), ``macro-cross``, ``pin-check`` (350 of 350 pins) and ``views-sdc-check``
(36 of 36) pass. ``clock-report`` fails at ss (318 ps and 3.552 ns; tt 183 ps and
2.010 ns, ff 123 ps and 1.357 ns pass), and ``stage1`` fails with 0.785 ns against 1.0 ns
(density 35.0 % within 100 um of the pivot unit). ``rebuilt`` fails because the committed
views are signoff-3's and this run wrote the plain SDC for each corner; the views of this
run are not committed, since the run is a trial of a flow setting that is off again.
