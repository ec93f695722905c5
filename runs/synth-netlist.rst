synth-netlist: gate simulation and port traces of the synthesized netlist
=========================================================================

Both checks ran on the synthesized netlist of the RTL of commit 40cb12f, which the flow
of commit 2a05108 wrote (``1_2_yosys.v``, 172,376 cells, before scan replacement).

The sign-off command's gate simulation (``signoff run --only gatesim`` on a copy of the
configuration that names this netlist) passed every run of the testbench from three
random starts and from all ones, in 174 s::

    synth/test=workload           passes from seed1, seed2, seed3, ones
    synth/test=resets             passes from seed1, seed2, seed3, ones
    ...
    synth/test=resets,test_mode   passes from seed1, seed2, seed3, ones

Its item for the final netlist failed, because no routed database existed.

``make port-trace-compare TRACE_NETLIST=.../1_2_yosys.v`` ran the same twelve runs on the
netlist and compared every port but ``scan_out`` in every cycle with the traces recorded
from the frozen RTL. All twelve were identical, in 437 s on 2 threads::

    port_trace: PASS (12 runs as recorded)

Not checked: the final netlist, which does not exist yet, and unknown values, since the
comparison is two-state.
