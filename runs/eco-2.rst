eco-2: the pivot floor as gates at the stage 1 flops
====================================================

This run is the ECO layout stage (``make eco-layout``) on the routed database of
``route-1`` as a stand-in base, copied to ``build/standin``, with two threads, at commits
e90319f, 6141320 and aadcddd. The stand-in's pivot unit and ``bf_regs`` are those of the
current RTL::

   make eco-layout ECO_BASE_ODB=build/standin/6_final.odb ECO_BASE_SDC=build/standin/6_final.sdc

The last run sets ``MAX_REPAIR_ANTENNAS_ITER_DRT=0``, because the stand-in was routed
without antenna repair and has 2,070 nets over the ratio of its own (run ``signoff-1``).

Cause
-----

The stage before it copied the changed modules' cones from a netlist synthesized afresh
from the ECO RTL. ECO synthesis maps the pivot unit anew, so the table read behind the
floor mux matched none of the base's nets by function, and the stage copied the whole
table and shifter. On the same stand-in it added 1,716 cells (1,678 in ``u_pivot``) and
removed 1,622, against the budget of 150, and its detailed route was stopped at 30 % of the
first pass with 33,155 violations.

Fix
---

A floored pivot normalizes to ``0x08000`` (table index 64, fraction 0), so every stage 1
register that ``floor_hit`` reaches takes a constant. The stage now gates each such flop's
D pin with one ``and2b`` or ``or2`` from ``floor_hit``, which it builds from the Q nets of
``rec_s5_zeros``, ``rec_s5_pivot[19]`` and ``rec_s5_tag[3]``. The two new flops are loaded
through a ``mux2`` on the load enable of a base register with the same enable, and the
CTRL read-back is an address decode and an ``a21o`` at ``resp_rdata[1]``. The constants
come from ``make eco-values``, which proves them in the ECO RTL with Yosys ``sat``.

The stage found these nets and registers in the stand-in::

   absent rec_s1_rs_lo\[17\], merged or constant in the base
   write_ctrl u_bf_regs/_0550_ active high
   slot_start u_chol_solve/net30330 active high, from u_chol_solve/sol_w_bin\[0\]$_DFFE_PN0P_
   78 stage 1 flops gated, floor_hit through 5 buffers
   flop u_bf_regs/ctrl_pivot_floor_en$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 at 2661.362 588.426 um,
     clock leaf clknet_4_5_0_u_bf_regs\/reg_clk, scan after u_bf_regs/cfg_diag_load\[9\]$_DFFE_PN0P_
     before u_bf_regs/cfg_diag_load\[11\]$_DFFE_PN0P_
   flop u_chol_solve/floor_en_copy$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 at 1787.1 1036.32 um,
     clock leaf clknet_2_2__leaf_clk_tap_5, scan after u_cov_bank0/rdata\[30\]$_DFFE_PP_
     before u_chol_solve/rec_s5_pivot\[17\]$_DFF_P_
   added 95 rerouted 202

``rec_s1_rs_lo[17]`` is 1 only at table index 64, as is ``rec_s1_iv_lo[18]``, into which
synthesis merged it. These lines are from commit aadcddd. The legalization moved the new
cells by 65.4 um at most, because several start at one place, and no other instance.

Results
-------

The edit and the legalization took 18 to 23 s after the database was read. ``make
eco-count`` on the placed database (``ECO_ROUTE=0``) counts 95 cells added and none
removed, resized or moved: 62 ``and2b_1`` and 16 ``or2_1`` at stage 1 flops, 5 ``buf_4``
for ``floor_hit``, the ``or2_1``, ``a31o_1``, ``or2_1`` and ``and3b_4`` of ``floor_hit``, two
``sdfrtp_1`` with a ``mux2_1`` each, and the ``nor4_1``, ``nor4_1``, ``and4b_1`` and
``a21o_1`` of the read-back. ``check_placement`` reported nothing after the legalization.

``make eco-equiv`` on the stand-in's netlist and the stage's patched netlist, with both new
flops held at 0, found them equal in 4 min 4 s on one thread at commit aadcddd::

   Networks are equivalent after structural hashing.  Time =     0.29 sec

``make scan-shift`` on the placed database passed in 122 s. Chains 1 and 4 have one flop
more (1,792), the others 1,791, a spread of 0.06 %.

The first full run, at commit e90319f, routed the 202 changed nets globally in 35 s, and
the router's access points took 18 min 41 s. The detailed route stopped in its first
pass::

   Completing 70% with 4453 violations.
   [ERROR DRT-1231] Pin u_bf_regs/cfg_child_thr\[11\]$_DFFE_PN0P_/RESET_B does not have access point

The pin is on ``net34234``, a reset net that the patch does not touch, 200 um from the new
cells. Commit 6141320 starts the router again after a DRT-1231 with the wires of the
named instance's nets removed. It also added ``pin_access`` ahead of ``global_route
-end_incremental``, as the flow's global route stage does, on the guess that the global
route's pin positions were at fault. With the access points the router's first pass was
much slower and met far more violations, so that run was stopped by hand::

   Completing 20% with 0 violations.
   elapsed time = 00:12:38, memory = 8633.45 (MB).
   Completing 30% with 32454 violations.
   elapsed time = 00:16:29, memory = 9336.37 (MB).

``make stage1`` on the placed database of that commit also showed the new cells far from
stage 1. Every new cell had been placed at the centre of the placed cells on its nets, in
the order in which it was made, so ``floor_hit`` and its five buffers went to the centroid
of the stage 5 flops and ``floor_en_copy``, 700 um from the stage 1 flops, and the gates
halfway to them::

   FAIL stage 1 setup slack at ss: -2.782 ns into 73 registers (at least 1.0 ns kept), placement estimate
      2.09   19.70 v u_chol_solve/u_pivot/eco_floor_rec_s1_rs_step_0/X (sky130_fd_sc_hd__and2b_1)

Commit aadcddd places each stage 1 gate at its flop and ``floor_hit``, the copy and its
``mux2`` at the stage 5 flops, drives ``floor_hit`` with ``and3b_4`` and ``buf_4``, and
drops ``pin_access`` again::

   FAIL stage 1 setup slack at ss: 0.235 ns into 73 registers (at least 1.0 ns kept), placement estimate

The stand-in itself gives 0.633 ns on the same estimate, so the gates cost 0.40 ns of
stage 1, and the stand-in already misses the 1.0 ns that the plan keeps.

The run at commit aadcddd met the same DRT-1231 on the same pin at 70 % of the first pass
(754 violations then). The pin is on ``net34234``, which the patch does not touch, as the
closing notes of the sign-off command describe for ECO routes. The stage removed the wires
of that instance's nets and started the router again, which took its access points anew
(18 min 44 s) and then passed the pin. Its violations by iteration::

   iteration   0      1      2      3    4    5 to 12  13 to 16  17   18   19   20   21   22   23   24   25
   violations  2,263  1,228  1,151  867  833  827      826       936  890  859  846  843  834  828  822  889

The detailed route ended 4,046 s (67 min) after the stage's start with 889 violations,
against 74 in the stand-in's own route (run ``route-1``). Of the 889, 826 are not in the
stand-in's report, 158 of them within 10 um of a new cell and 355 within 50 um, most of
them shorts on met1 (486) and met2 (146)::

   violation type: Short
     srcs: net:u_chol_solve/u_pivot/eco_floor_rec_s1_iv_step_11_out net:scan_enable_leaf_net_85
     bbox = (1088.43, 1385.6) - (1088.75, 1385.74) on Layer met1

The rest lie along the long rerouted nets (address, write data, resets and scan enables)
and their neighbours. The router stalled at about 830 from iteration 5 on, so more
iterations alone will not clear them. ``check_antennas`` then found 2,080 nets over the
ratio, against 2,070 in the stand-in. Fill, ``check_placement`` (clean) and
``6_1_fill.odb`` followed, 4,167 s (69 min) after the stage's start, and the final report
wrote ``6_final.odb``, its DEF, netlist and parasitics, and ``do-gds`` the GDS, 74 min after
``make eco-layout`` started. ``make eco-count`` on
``6_final.odb`` gives the same 95 cells added and none removed, resized or moved, and
``make eco-equiv`` finds the stand-in's netlist and the final ``6_final.v`` equal with both
new flops held at 0 (4 min 3 s).

=============================== ======================== ========================
figure                          cone copy                gates at stage 1
=============================== ======================== ========================
cells added                     1,716                    95
cells removed                   1,622                    0
cells resized, moved            0, 0                     0, 0
``make eco-count``              FAIL, 1,716 > 150        PASS
largest legalization move       51.9 um                  65.4 um
edit and legalization           47 s                     18 to 23 s
stage 1 setup slack at ss       not measured             0.235 ns (stand-in
(placement estimate)                                     0.633 ns)
new flops                       2, chains clean          2, chains 1,792 and
                                                         1,791, shift passes
netlist proof, enable held      not run                  equal, 4 min 4 s
detailed route                  stopped at 30 % of the   889 violations after 25
                                first pass, 33,155       iterations (74 in the
                                violations               stand-in)
=============================== ======================== ========================

Not run: antenna repair, the stage on a base of the current RTL (run ``route-4`` was still
routing), timing of the new cells on routed parasitics, the netlist proof in shift mode, a
proof of the ECO netlist against the ECO RTL with the enable set, ``make signoff-eco`` and
the sign-off command.
