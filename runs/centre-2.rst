centre-2: work-matrix selects and the held cross-product operand
================================================================

This run changes the work matrix's read and write structure a second time for finding D1
and compares three netlists through synthesis, the fast placement of ``make ci-place`` and
``make trial-grt``: the current RTL (commit 44f7b49), a first change (ad05667) and the
change kept (34446f2). All three use today's floorplan and placement settings, without
the centre spread that ``centre-1`` had, so the current RTL was placed and routed again
rather than taken from ``centre-1``. Each trial ran 19 rounds at the reserve of ``grt-4``
(0.45, 0.35, 0.1 and 0.1 on met1 to met4), as ``centre-1`` did after its 30-round runs
failed, on 2 threads beside other runs.

Cause
-----

On the global route of ``grt-9`` the placement keeps the matrix flops by bit. The 41
flops of one entry span a median half-perimeter of 1,219 um, and the 28 entries of one
bit span 463 um. A select, which reaches every bit of its entry, therefore crosses all
41 bit columns. ``make centre-wire`` over the whole die gave ``fc_b_pick`` 80.1 mm over
its 28 lines, ``post_odd_early`` 51.9 mm over 16, ``su_column_pick`` 98.3 mm over 28
and ``post_odd_pick`` 56.2 mm over 16, that is 2.9 to 3.5 mm a line.

The estimate made before any code counted such lines for each structure, at 3.0 mm a
read line and 3.5 mm a write line:

====================================== =========== =========== ==============
structure                              read lines  write lines estimate (m)
====================================== =========== =========== ==============
one-hot selects, three write selects   140         90          0.74
group and member selects, load line    59          57          0.38
====================================== =========== =========== ==============

The read lines are 28 for each of ports a, b, c and e and 28 for the two posts. The
group and member selects take 4 + 7 lines for a 28-entry port and 8 or 7 for a post. The
write lines are an enable, a post select and a column-scale select for every entry, and
six load steps. With one line for the whole matrix that tells a load from a column scale,
an entry keeps only its enable and its post select. Other structures were weighed
against the same figures. Banks of row pairs with their own read trees leave every
select crossing every bit column, and the data within a bit column is already short.
Binary selects need 5 lines a port, but a 28-to-1 mux takes about twice the cells of the
and-or in this library's nand-based mapping. Reads registered beside each bank need 41
flops for each bank and port.

The first change (ad05667) made the group and member selects and the load line. Its
trial took the write wire of the whole block from 1.108 to 1.008 m (``su_column_pick``
from 95.2 to 0.7 mm), but the read wire from 1.132 to 1.227 m (``fc_b_pick`` from 76.2
to 148.3 mm). A member line reaches four entries in every bit column, so the wire of a
select follows the pins that it reaches there, not the number of lines. The reads went
back to one-hot selects (9c7b3d0), and the load line was kept.

Fix
---

Counted by pins, the before trial gives 66 um of select wire for each pin
(``fc_b_pick``, 76.2 mm over 1,148 pins) and 78 um for each load on an entry bit
(``ent_re`` and ``ent_im``, 448.2 mm over 1,148 bits with five loads each). Port b read
all 28 entries, but a run of cross products pairs one (k, j) with every (i, j) for
i > k. The change kept (34446f2) holds (k, j) in a register for the run. The first run
of a column takes the subdiagonal entry (j + 1, j) from port b, which now reads 6
entries, and every later run takes the (k, j) that port a read at the start of the run
before. That removes 902 select pins and 902 entry-bit loads, estimated at 0.13 m. A held
entry cannot change, because it is final before its first read and its column scale
waits until k has passed it. 82 flops hold the two operands.

Verification
------------

=============================================================== ==============================
check                                                           result
=============================================================== ==============================
``make port-trace-compare VERIF_THREADS=3``                     PASS, 12 runs as recorded, on
                                                                9c7b3d0 and 34446f2 (ad05667
                                                                on 2 threads)
``signoff run ... --only bench,coverage,mutants``, 34446f2      bench 16 of 16, coverage 3 of 3,
                                                                mutants 2 of 2 (PARTIAL: only
                                                                these three were run)
the same on ad05667                                             bench 16 of 16, coverage 3 of 3,
                                                                mutants 2 of 2
``make xprop``, ad05667 and 34446f2                             PASS
``python3 -m pytest -q model`` (the model step of ``make ci``)  37 passed
bench with ``verilator --assert``, 34446f2, twelve runs         no assertion failed
the same with port b's lookahead loaded from port b             ``Assertion failed`` at the
                                                                held-operand check, workload
bench with ``verilator --assert``, ad05667, five runs           no assertion failed
the same with the load line also set by ``load_done``           ``Assertion failed`` at the
                                                                load-line check, workload
``make centre-wire-fault``                                      caught: ``FAIL no global-route
                                                                wire in window 5000 3000 5400
                                                                3400 um``
=============================================================== ==============================

The mutation check's four survivors are the four analysed in the verification manual,
none in the changed code. The bench does not compile assertions, so the two new ones (the
load line never meets a column scale, and the held operand equals the entry that port b
would have read) were run in a separate build with ``--assert``.

Results
-------

Synthesis and ``make solver-cells``:

========================== ============ ============ ============
figure                     44f7b49      ad05667      34446f2
========================== ============ ============ ============
cells, whole block         170,862      170,683      169,783
``u_chol_solve`` cells     84,716       84,579       83,683
``u_chol_solve`` area      585,836 um2  579,955 um2  578,451 um2
work-matrix read cells     9,714        10,270       9,397
work-matrix write cells    11,030       11,669       11,681
lane operand mux cells     9,041        8,584        8,810
flops on the clk chains    12,403       12,254       12,463
========================== ============ ============ ============

Placement and trial route, with ``make centre-wire`` over the whole die and in each
trial's densest 400 x 400 um window:

=============================================== ============ ============ ============
figure                                          44f7b49      ad05667      34446f2
=============================================== ============ ============ ============
placement HPWL at the end of global placement   8.680 m      8.450 m      8.342 m
router's wire length                            16.661 m     16.651 m     16.337 m
final overflow                                  82,486       73,892       60,751
guide wire                                      12.488 m     12.459 m     12.221 m
work-matrix reads, whole block                  1.132 m      1.227 m      1.314 m
work-matrix writes, whole block                 1.108 m      1.008 m      0.934 m
lane operand muxes, whole block                 1.351 m      1.337 m      1.220 m
other groups, whole block                       8.897 m      8.887 m      8.754 m
densest window, x (um)                          1359 to 1760 1166 to 1566 1359 to 1760
densest window, y (um)                          600 to 1001  511 to 911   559 to 959
wire in it                                      0.770 m      0.791 m      0.737 m
work-matrix reads and writes in it              0.648 m      0.677 m      0.625 m
mean usage in it, met1 to met4                  114, 105,    114, 110,    110, 102,
                                                113, 104 %   113, 107 %   114, 102 %
peak usage in it, met1 to met4                  155, 140,    155, 160,    140, 127,
                                                180, 175 %   180, 214 %   170, 143 %
wire in the default window (x 1100, y 600 um)   0.706 m      0.765 m      0.635 m
=============================================== ============ ============ ============

::

    44f7b49 [INFO GRT-0018] Total wirelength: 16660664 um
            Total          2921223       1809725           61.95%            23 / 17 / 82486
    ad05667 [INFO GRT-0018] Total wirelength: 16651314 um
            Total          2922221       1805537           61.79%            23 / 19 / 73892
    34446f2 [INFO GRT-0018] Total wirelength: 16336633 um
            Total          2922210       1771038           60.61%            18 / 14 / 60751

The change kept takes 0.27 m off the guide wire and 0.32 m off the router's own figure,
26 % off the overflow and 1,079 cells off the block. In the densest window it removes
33 mm of wire, 4 %, and lowers the peak gcell usage on every layer. The mean usage there
stays above 100 % on all four layers, so the centre is still not routable at this
reserve. The group totals shift between reads, lanes and the other groups, because a
net without a name is counted with the group of the named nets behind it. The named
stems are firmer: the entry bits (``ent_re``, ``ent_im``) carry 306 mm against 448 mm,
``fc_b_pick`` 9 mm against 76 mm and ``su_column_pick`` 0.6 mm against 95 mm. The rest of
the window's write wire is the load path (``norm_set``, ``bank_word``), which the
change does not touch. One placement of each netlist cannot separate the change from the
placement's own spread.

Not run
-------

The full timing-driven placement, the clock tree, the stage's global route with repair,
the detailed route and any timing were not run on the new netlists, so their slack is not
known. The trials at 30 rounds and at the lighter reserve of ``route-2`` were not run.
``make ci`` as a whole, the sign-off command's other checks, ``make scan-shift`` and the
port traces of the synthesized netlist were not run.
