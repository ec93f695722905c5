clock-5: one leaf buffer below each branch in place of the tree builder's two levels
===================================================================================

These runs are two trials of the tree stage (``make cts``, 3 threads) on the head's
placement (``3_place.odb`` of build folder ``g1h``, commit a4ee7f3's stages), in build
folder ``t2``, with changes to ``flow/cts_prepare.tcl`` that were not committed. They ask
whether the clock's insertion at ss (3.459 ns on ``signoff-5``'s extraction, target
3.0 ns) comes down when the tree builder's two buffer levels below each gate are
replaced by one.

Reading
-------

On ``signoff-5``'s extraction at ss the latest sink,
``u_chol_solve/col_rsm[1][26]$_DFFE_PP_/CLK``, is reached through the root and its pair
(0.500 ns), five trunk stages (to 2.336 ns at the hub), one delay cell (0.276 ns),
the clock gate ``u_gate_160`` (0.327 ns) and the tree builder's ``clkbuf_0`` and
``clkbuf_3_7`` (0.352 and 0.348 ns). The trunk stage ``clk_trunk_69``, one ``clkinv_16``
on a short arm, drives eight trunk inputs (0.333 pF) with 0.349 ns of slew and takes
0.49 ns, and ``clk_trunk_81`` has 430 um of its wire on met2 at the default width, with
0.144 ns of wire delay to the next stage. Of the trunk's 50.6 mm of wire, 2.1 mm is on
met2 and 0.6 mm on met1.

Trials
------

================================= ================ ============ ============ ================
tree                              latest branch    delay cells  leaf copies  end
                                  at the hubs (ss)
================================= ================ ============ ============ ================
``g1h`` (head)                    3.556 ns         508          n/a          built
A: leaf buffer below each gate,   3.841 ns         1,507        590          stopped in the
taps drive their registers,                                                  hold repair
four heavy trunk stages paired                                               (6,269 endpoints)
B: leaf buffer below each gate    3.674 ns         878          590          stopped in the
and each tap, no pairs                                                       repair
================================= ================ ============ ============ ================

Both are placement estimates with both corners loaded, as the stage reports them. In
both trials 265 leaf nets were over the stage's leaf slew limit (0.18 ns at ss) in its
first round and 13 more in its second, and the split put 590 copies of their drivers on
the same input nets. A gate then drives two or three ``clkbuf_16`` up to 250 um apart,
which reads slower than the tree builder's ``clkbuf_0`` beside it and its small leaves.
Which nets were split was not listed, so whether copies of the taps in trial A went onto
the trunk's hub nets was not read. One level less made the tree later, not earlier, in
both trials, and neither change was kept.

Not run: a trial with parts of about 20 registers, each with a single leaf buffer,
which would double the branches that the trunk's hubs drive.
