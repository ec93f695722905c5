route-1: first detailed route of the full design
================================================

This run is ``make final`` on the global route of ``grt-5`` (25 % core, commit 95807ce
for the route stage), with 15 router iterations on 12 threads, the timing ECO skipped and
no antenna repair. It is the first detailed route of the full netlist.

Detailed route
--------------

The router worked through the overflow and the detours that the global route left. Its
violations by iteration::

    iteration   0        1       2       3       4      5      6      7
    violations  141,964  83,329  78,174  25,630  8,537  3,997  2,431  1,569
    iteration   8        9       10      11      12     13     14
    violations  1,164    879     356     224     145    79     74

    [INFO DRT-0267] cpu time = 13:43:10, elapsed time = 01:45:22, memory = 9198.92 (MB), peak = 10923.67 (MB)

The first three iterations took 12 to 17 minutes each, the later ones 2 to 6. The run
ended at its limit of 15 iterations with 74 violations still open.

The router's own report at the end lists 68 shorts and 6 spacing violations. Fill, the
final report and the GDS followed without error, 116 minutes after the start of the
stage.

Sign-off checks
---------------

No whole sign-off run fitted in the session. The sign-off command ran on the final
database in parts, side by side, each with its own output folder (``--only``), and the
project's own checks ran beside them. The final netlist that ORFS wrote could not be
read by Yosys or Verilator, because the clock root and tap buffers share their names
with their nets (``Cannot add cell `\clk_root'``). The checks that read the netlist
therefore ran on a copy of the final database in which those 18 instances were renamed by
``flow/final.tcl``, which the flow now runs before the final report.

=================== ======================================================================
check               result
=================== ======================================================================
placement           pass
macros              pass
grid                pass
routing             7 shorts in the trace; the rule check was killed when the machine ran
                    out of memory beside the other runs
antenna             2,070 nets over the ratio (no antenna repair in this run)
gatesim             pass: every run on the synthesized and the final netlist, from three
                    random starts and all ones
equiv               pass
crossings           pass
structure           pass once the three unread APB inputs were listed with a reason
rtl                 491 of 11,441 registers' next states differ from the RTL in the check's
                    comparison, not investigated
power               pass: 174.7 mW on the workload run at tt
ir                  pass: 0.060 % on vccd1 and 0.047 % on vssd1, fed at the met5 pins
slack               setup -15.163 ns at ss on 5,692 of 32,661 endpoints, -5.395 ns at tt;
                    hold -1.348 ns at ss, -0.872 ns at tt, -0.484 ns at ff; recovery
                    -0.511 ns and output hold -0.102 ns at ss, all in func
electrical          4,747 pins over the slew limit and 1,033 over the load limit at ss
parasitics          18 clock nets without full parasitics, those whose buffers carry their
                    names
corners             pass
clocks              port registers up to 1.726 ns from the mean arrival at ss (limit
                    0.5 ns), clock-pin slew up to 1479 ps at tt on 78 pins (limit 150 ps)
sdc                 pass
constrained         pass
exceptions          pass
lvs                 638 wires touch the inner met1 of the 2 kbyte SRAMs at their edges,
                    and one short joins vccd1, vssd1 and net25101
=================== ======================================================================

The worst setup path starts at ``u_chol_solve/zone_best[0]`` and ends at
``u_chol_solve/acc_first_im[1][3]``, and the worst slews (19.7 ns at ss) are on solver
pins, where the global route's detours lie::

    fail setup/func/ss_100C_1v60: -15.163 ns (at least 0), u_chol_solve/zone_best[0]$_DFFE_PP_/Q
      to u_chol_solve/acc_first_im[1][3]$_DFF_P_/D; 5692 of 32661 endpoints miss
    fail slew/func/ss_100C_1v60: 4747 pins over; worst u_chol_solve/_53159_/A 19.73 ns (at most 1.5)

The ``rtl`` result stands against three others on the same netlist: it equals the
synthesized netlist (``equiv``), passes gate simulation on every run, and gives the
frozen RTL's port traces on every port and cycle of all twelve runs. The check itself
proves all 87 outputs equal to the RTL, and notes that 1,229 RTL and 1,310 netlist
registers found no partner by name, all in multi-dimensional arrays such as
``ready_zone``, ``diag`` and ``pair_zone``, which suggests that the pairing of those
arrays' bits, not the logic, differs. This was not resolved.

The project's own checks on the final database: the port-trace comparison of the final
netlist passed all twelve runs, and the floorplan check passed 122 items
with the utilization miss listed, once it left fill cells out of the region density
and traced chains through the hold buffers. The scan shift passed through every chain.
The clock report, on placement parasitics of the routed database, gives for ``clk``:

=========== ========== ===========
corner      skew (ps)  insertion
=========== ========== ===========
ss          1635       6.00 ns
tt          923        3.49 ns
ff          615        2.40 ns
=========== ========== ===========

Placement alone
---------------

Two fast global placements of the same floorplan, without timing-driven passes, were
routed globally to see how much the placer's routability mode gives. Both were stopped
before the end, so only the router's interim reports exist. Overflow in tracks::

    iteration                     5        10       15
    plain                         47,105   41,882   40,544
    routability mode              39,871   36,608   n/a

The timing-driven placement of ``grt-4`` had 10,749 at the fifth iteration, so these fast
placements are far worse, and the routability mode gains about 13 % on them. Neither
settles how the timing-driven placement would fare with that mode.

Not checked
-----------

The sign-off DRC had not finished when the session ended, and no figure from it is
given. The clock report used placement
parasitics, because only one extraction corner was written. The hand-off views were not
built.
