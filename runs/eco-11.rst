eco-11 to eco-13: the timing ECO on the head's route, and the block's route after it
====================================================================================

``eco-11`` is ``make signoff`` of commit fff24bb in build folder ``r6``, on the global
route stage of commit a4ee7f3, whose stage inputs equal the head's (the stage with the
diode round, 8,858 diodes). ``eco-12`` is ``make route ECO_ANTENNA_DIODES=0`` of the same
commit in build folder ``r7``, on a copy of ``r6``'s detailed route. Both routed on 12
threads.

Detailed route of the stage
---------------------------

The detailed route from the stage's guides reached no violations at iteration 19
(48 min 20 s), with 630 antenna nets left after it (``check_antennas``): 423 over the
side-area ratio on met3 alone, 125 on met4, 33 on met2, 32 on met1 and 17 on two layers.

Repair
------

From the ECO stage's log of ``eco-11``, at ss on the extraction of every net that the
repair left alone:

============================================= ============ ============== ===========
step                                          setup wns    TNS            slew / load
============================================= ============ ============== ===========
routed                                        -1.513 ns    -93.7 ns       1,336 / 185
``repair_design -cap_margin 20``              -0.834 ns    -50.2 ns       325 / 20
routed-wire fix (60, then 2 nets)             -0.834 ns    -48.3 ns       0 / 0
func mode, setup repaired                     +0.051 ns    0.0 ns         0 / 0
both modes free, hold repaired                -0.304 ns    -1.3 ns        0 / 0
============================================= ============ ============== ===========

Hold at ff is +0.115 ns. The stage added 421 cells, changed or moved 316 and gave 1,770
nets new pins; the four ports without a buffer (``scan_in[2]``, ``scan_out[1]``,
``scan_out[3]`` and ``scan_out[7]``) got one. A first start of the stage counted the
global route stage's diodes on port nets as loads and added a second buffer at 119 ports;
it was stopped, and a diode is no longer counted (commit fff24bb). With
``ECO_ANTENNA_DIODES=1`` the repair on the routed wire put 3,594 diodes in.

The block's route after the ECO
-------------------------------

Violations after each iteration of the route from the guides:

========= ======= ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
iteration 0       1      2      3      4     5     6     7     8     9     10    11    12    13    14    15    16
========= ======= ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
stage     132,290 73,014 67,997 18,931 4,963 1,713 754   351   266   162   41    5     5     1     1     1     1
``eco-11`` 129,348 74,132 70,035 18,792 5,260 2,297 1,476 1,000 699   534   279   183   147   142   137   137   298
``eco-12`` 128,552 70,534 66,648 17,624 4,073 1,481 759   527   406   350   230   200   162   152   146
========= ======= ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The first row is the stage's own detailed route, which the ECO starts from. In
``eco-11`` the 137 violations of iteration 14 were 136 shorts (33 on met1, 39 on met2,
64 on met3) and one met3 spacing. From iteration 12 on the machine's load fell to one or
two threads, so a few of the router's tiles held the rest, and iterations 15 and 16 took
about 20 minutes each. ``eco-11`` was stopped in iteration 17. ``eco-12``, without the
ECO's diodes, stalled alike, so the diodes are not what stalls the route; the ECO's
changes or the incremental global route that gives their nets guides are. The router
wrote no report of where the violations lie before it was stopped; the route stages now
write one every fifth iteration (commit c8876a7).

Where it stalls
---------------

A repeat of ``eco-11`` with a report every fifth iteration (build folder ``r8``, commit
c8876a7, the same stage inputs and 12 threads) gave the same counts to iteration 11
(129,348 to 183), and was stopped there. Its report after iteration 10 holds 279
violations: 141 between nets of the solver's centre (the stage's own route had 40 there at
that iteration, and went on to none), 27 elsewhere, and 111 against the two weight banks, 87 against
``u_wgt_bank_a`` on ``lane0_value[6]``, ``[7]``, ``[12]`` and ``[14]`` (x 2100 to 2150 um,
at the macro's top and bottom edges) and 24 against ``u_wgt_bank_b`` on ``net20270``.
The stage's own route had one such marker at iteration 10 (``clk_trunk_81`` beside
``u_wgt_bank_a``).

The same nets were read in the ECO trial of ``eco-10``, which made the same change on
``signoff-5``'s route. There ``lane0_value[14]`` runs from
``u_lane0/g_final[0].g_used.out_value[14]`` at y 1493 um, above ``u_wgt_bank_a``, to the
buffer ``place34204``. The repair resized that buffer from ``buf_6`` to ``clkbuf_8``, and
the move of new and changed buffers to their wire's side of each macro (``macro_side``)
then took it from beside its driver at y 1485 um to y 808 um, below the macro: the net
now crosses the 416 um tall SRAM, which blocks met1 to met3. Of the cells that the trial
added or resized, 49 and 21 lie within 20 um of a macro, and no 50 um tile holds more
than six of either, so the moved cells are few but their nets cross macros.

The stage now keeps every resized cell where it is and moves only new buffers (commit
b7e5523). Its run on the head's route, ``eco-13`` (build folder ``r10``, 12 threads), moved
59 new buffers (``eco-11``: 75) and put 3,559 diodes in. Its route after the ECO:

========= ======= ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
iteration 0       1      2      3      4     5     6     7     8     9     10    11    12    13    14
========= ======= ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
``eco-13`` 130,534 73,915 68,980 18,521 5,079 2,031 1,167 767   508   386   112   16    6     6     0
========= ======= ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

After iteration 5 none of its 2,031 violations lies against a macro, where ``eco-11``'s
repeat had 147 of 2,297 against the two weight banks on the same five nets. The route
reached no violations at iteration 14, in 46 min 34 s, so keeping resized cells in place
removed the stall.

The stage then stopped on its own check: ``design_is_routed`` found nets without wire
(FLW-0952), which nets was not printed, and the error came before the database was
written, so the route was lost. The stage now writes the database first, names the nets
without wire, and routes them once more on the others' wires before the check (commit
00a6ea4). ``make signoff`` of that commit was started again in the same build folder
when this record was written.

Not run: extraction and sign-off of a database routed after the ECO.
