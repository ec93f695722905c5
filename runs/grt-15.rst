grt-15: the global route stage's repair in func mode
====================================================

This run is ``make grt`` of commit d9cd774 on the tree and placement of build folder
``r4`` (the head flow up to the tree of ``clock-3``, whose stage stamps match this
commit), in build folder ``r5``, with the flow's 6 threads. The stage's repair takes
setup with ``scan_en`` and ``test_mode`` at 0 and 1.0 ns more setup uncertainty at
recurrence stage 1 (commit 154bb11), and the hook after it repairs hold with both free.
The run had not finished the hook when this record was written.

Figures
-------

From the stage's log::

    Total          3100486       1566435           50.52%             7 /  2 / 106
    [INFO GRT-0018] Total wirelength: 14406220 um
    [WARNING FLW-0941] legalization failed at the default reach (DPL-0036), trying again with 1500 x 300 um
    max displacement          703.5 u
    [INFO RSZ-0094] Found 4542 endpoints with setup violations.
           0* | ... |   -6.958 |    -1040.2 |    -4432.1 |   4542 | u_chol_solve/u_scale/in_y\[17\]$_DFF_P_/D
        1400* | ... |   -2.570 |     -663.4 |    -2819.1 |   4542 | u_chol_solve/u_scale/in_y\[17\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 178 hold buffers.

================================= ============================ ============================
figure                            ``r4`` (flow's constraints)  ``grt-15`` (func mode)
================================= ============================ ============================
threads                           3                            6
overflow after the main route     83                           106
global-route wire                 14.41 m                      14.41 m
setup at ss before the repair     -4.490 ns, 3,553 endpoints   -6.958 ns, 4,542 endpoints
setup at ss at the repair's end   -1.760 ns (stopped by hand)  -2.570 ns
================================= ============================ ============================

The two runs started from the same database, but their main routes differ (the thread
count differs), so the comparison is not controlled. In both the repair ends on one
path that sizing and buffering cannot mend, and in this one it is the same endpoint
from the first iteration to the last. The stage's second legalization again moved a
long-wire buffer by 703.5 um.

Func mode at the global route stage does not close setup by itself. The detours stay in
the routed estimate, and the worst path does not move. Not run: the hook to its end, the
detailed route, extraction.
