paths-2: where the routed block of signoff-3 loses its setup
============================================================

This record reads the databases of ``signoff-3`` (commit ba8839e): the final database with
its extracted SPEF, the global route stage's database, the global route guides
(``route.guide``), the routed DEF and the global router's congestion reports. Timing is
OpenSTA at ss in func mode (``scan_en`` and ``test_mode`` at 0) on the flow's constraints,
so the worst slack reads -2.97 ns here against the sign-off's -4.043 ns. The scripts were
run by hand from ``/tmp`` and are not in the repository, except ``make macro-side``. No
design or flow file changed for the readings.

Failing endpoints
-----------------

The sign-off's own slack table (ss, func) groups the 2,388 failing endpoints by start:

================================== ========= ============
start                              endpoints worst (ns)
================================== ========= ============
``u_scale/in_y[*]``                106       -4.043
``plan_phase``                     92        -3.864
``slot_run``                       70        -3.819
``back_phase``                     116       -2.243
``u_lane1/..out_value[4]``, ``[8]``  147       -2.018
``u_snap_in/in_valid``             59        -1.986
``u_scale/mid_carry[*][29]``       412       -1.256
``u_lane0/..out_value[8]``         246       -1.077
================================== ========= ============

Detours of the detailed route
-----------------------------

Of 184,239 nets with guides, 13 were routed longer than one and a half times their guide
plus 200 um, and the three longest lie on the worst paths:

================================== ============ ============ ==========================
net                                guide (um)   routed (um)  guide passes
================================== ============ ============ ==========================
``u_chol_solve/u_scale/net33989``  1,621.5      4,628.3      slot between weight banks
``u_chol_solve/net31092``          1,773.3      4,070.6      slot beside ``u_cov_bank0``
``u_chol_solve/net31126``          1,573.2      3,733.2      below ``u_wgt_bank_a``
================================== ============ ============ ==========================

The guide of ``net33989`` runs through the 30 um slot between ``u_wgt_bank_a`` and
``u_wgt_bank_b``, where both macros' side pins sit; the detailed router took it round the
east end of ``u_wgt_bank_b`` instead (x 2619 to 3856 um). On the path from ``plan_phase``
the buffer that drives ``net31092`` carries 0.698 pF and 1.529 ns of wire delay; the same
path read +0.150 ns on the global route stage's database with placement parasitics and
-2.568 ns routed.

The global router's last report (after the hook's incremental routes) has 281 tracks of
overflow, most of them in x 2200 to 2400 um, y 400 to 900 um, the channel west of and
below ``u_wgt_bank_a``, where ``net38032`` also shorted.

Drivers across a macro
----------------------

``make macro-side`` now also counts the drivers that are buffers or inverters whose own
input comes from the loads' side or from beside the macro, the ones that a move would
help:

=========================== ====== ================
database                    nets   of them movable
=========================== ====== ================
placement, resized          155    not counted
placement, legalized        173    7
global route stage          114    9
legalized, buffers moved    144    0
=========================== ====== ================

So most of these nets are buffer chains whose first driver already sits across the
macro from the loads: the detour is the chain's, and a buffer's place along it does not
shorten it. The last row is the flow's detailed placement of the same resized database
with ``flow/macro_side.tcl``, which moved 635 buffers there.

Estimated and extracted load
----------------------------

On 4,538 sampled signal nets of the final database, the extracted wire capacitance is
1.26 times the placement estimate in total: 1.06 for nets below 5 fF, 1.27 for 20 to
50 fF, 1.28 for 50 to 100 fF and 1.40 above 100 fF of estimate. The repairs before the
global route therefore size the long nets for about three quarters of their routed load.

The global route stage repairs on the global route's estimate, not on placement. On
the same nets, after a global route of the stage's database (10 rounds, the flow's layer
adjustments, trunk rule off), the extracted wire capacitance was 0.98 times that
estimate in total: 0.54 on nets below 5 fF extracted, 0.91 from 5 to 20 fF, 1.06 from 20
to 100 fF and 1.19 above 100 fF. The global route's estimate is therefore close, a tenth
to a fifth short on the long nets only, and a capacitance scale in the flow would not
serve.

What follows
------------

Two fixes were tried from these readings and both were taken out again: a region
adjustment over the slots between macros corrupted the global router's resources
(``grt-17``), and the buffer move before every legalization raised the global overflow
(``grt-18``). Not addressed: the overflow west of ``u_wgt_bank_a``, the detailed
router's detours, and the fifth of their load that the estimates miss on the longest nets.
