# seatbf

seatbf is the MVDR seat-zone beamformer and child-presence detector of an in-cabin
radar baseband SoC. It keeps a spatial covariance matrix for each of 64 range bins of an
eight-channel 60 GHz front end, solves the MVDR weights for six seat-zone steering
vectors in the transceiver's ramp-reset gap, beamforms every snapshot, and turns the
slow-time beam signal into a six-zone map of adults and infants. It is one flat hard
block in sky130hd at 80 MHz with ten SRAM macros.

![placed layout](runs/place_layout.png)

The picture is the timing-driven placement of run `grt-4` on the 25 % core (macros
grey, standard cells blue, soft blockages hatched, pins red).

## Status

RTL freeze is declared on the RTL of commit `40cb12f` (specification, RTL freeze). Bench and
mutant figures are from commit `04ceca0`, whose RTL behaves the same on every port.
Placement and clock figures are from run `grt-4` (commit `8e156d2`), on a core sized at
25 % utilization from the wire demand, and global-route figures from run `grt-5` (commit
`95807ce`). The block is globally routed, with its overflow and detours, but not yet
routed in detail, and it is **not signed off**.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss 1.60 V 100 C, 5 % OCV, 0.4 ns | 12.5 ns, setup met | WNS -0.028 ns placed (1 endpoint), -0.340 ns after the tree (73 endpoints), -9.114 ns on global-route parasitics | `grt-4`, `grt-5` |
| APB clock, 0.6 ns | 20 ns, setup met | met placed | `grt-4` |
| hold, 50 ps | met | met with the 0.15 ns margin after the tree's repair on placement parasitics, -0.519 ns at ff on global-route parasitics | `grt-4`, `grt-5` |
| clock skew, `clk` | 250 ps | 1642 ps at ss, 627 ps at ff (28 % core) | `grt-3` |
| clock insertion, `clk` | 2.5 ns | 5.69 ns at ss, 2.27 ns at ff (28 % core) | `grt-3` |
| snapshot spacing | 18 cycles | 18 | bench `workload` |
| gap solve time | 720 cycles or less | 713 | bench `workload` |
| beam latency | exactly 22 cycles | 22 on every sample | bench `workload` |
| utilization at the floorplan | 46 % | 25.6 %, because 45.6 % overflowed global route twice | `grt-4` |
| outline | about 2:1 | core 3876.4 x 1944.8 um | `grt-4` |
| pin edges | west, east, south | 194 W, 53 E, 103 S | `grt-4` check |
| scan chains | 7 on `clk` within 10 %, 1 on `pclk` | 7 x 1791, 1 x 86 | `grt-4` check |
| signal layers | met1 to met4 | global route 53 % used, 1,419 tracks of overflow left to detailed routing, with long detours | `grt-5` |
| static IR drop | 3 % per rail | not yet run | |
| cells | about 38,000 planned, 114,000 allowed | 172,376 (163,600 without buffers and ties) | `grt-4` synthesis |

Closed: the function against the reference model on every bench run, line and branch
coverage, mutants (27 of 30 over all modules and 19 of 20 in control logic caught, the
rest argued equivalent in `doc/verification.rst`), gate simulation of the synthesized
netlist from three random starts and all ones on every run, the port traces of the
synthesized netlist against the frozen RTL on every run, the four-state run after reset,
the scan shift through every chain, the floorplan and scan targets other than
utilization, and the constraints' early check on the CI placement.

Open: the plan's 46 % starting utilization, which left too little track for this
netlist's wire (`runs/grt-4.rst`); the overflow that is still left at 25 % inside the
solver, whose detours break setup, hold and slew on global-route parasitics
(`runs/grt-5.rst`); antenna repair; the clock tree, which misses its skew target at every
corner and its insertion target at ss and tt; and everything after global route
(detailed routing, GDS, IR drop, sign-off). The cell count is 4.5 times the plan and
above the locked size. Each open item is listed in `signoff/pending`. Known weaknesses of
the verification are listed in `doc/verification.rst`.

## Use

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run signoff/seatbf.toml --only
lock,design,bench,mutants,coverage`, the four-state check (`make xprop`), synthesis
and the fast global placement (`make ci-place`) with the floorplan and scan check on
it, `signoff run --early` on the placed database, and the check's fault target
(`make check-floorplan-fault`). It took 1060 s on 6 threads from an empty build folder
(commit `8e156d2`). `make place` runs the full timing-driven placement with its setup
repair, `make cts` the clock tree, `make clock-report` the skew and insertion by corner
and mode, `make grt` the global route, `make route` the detailed route with the timing
ECO on extracted parasitics, `make final` the fill and the GDS, `make views` the
hand-off views, and `make signoff` all of it followed by the `signoff` command and the
project's own checks. `make scan-shift` and `make port-trace-compare` run the project's
other own checks.

Tools that the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3.11 with pytest and numpy, and the sky130A kit with
`sky130_sram_macros` in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the testbench, and its cases generated by `tests/gen_cases.py` |
| `model/` | the bit-exact reference model and the solve schedule |
| `constraints/` | SDC by mode |
| `flow/` | the Tcl flow by stage, driven by the `Makefile` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface manual, integration notes, design review, verification |
| `runs/` | run table, run records, layout pictures |
