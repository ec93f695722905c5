eco-10: the timing ECO's repair on signoff-5's route, with the routed-wire fix
=============================================================================

These runs are trials of the timing ECO stage (``flow/eco.tcl``) on the detailed route of
``signoff-5`` (``5_2_route_drt.odb`` of commit f51f038, the 1.8:1 outline without the
global route stage's diodes), in build folder ``t1``, on 3 threads. The route was
extracted once (``flow/extract.tcl``) and each trial read that extraction. None of them
was routed in detail: the first was stopped in its route, the second stopped after the
repair, and the third (the stage of commit ffb8f7c) stopped before its detailed route
(``ECO_TRIAL_GLOBAL_ROUTE=1``). All three ran without the detour removal
(``ECO_DETOUR_REMOVAL=0``) and without a new global route.

Repair
------

From the stages' logs, at ss (``slow``) on the extraction of every net that the repair
left alone and placement estimates of the others:

======================================== =========== ========== ===================
step                                     setup wns   slew / load third trial
                                         (ss)        pins        (``ffb8f7c``)
======================================== =========== ========== ===================
routed                                   -1.103 ns   935 / 152  same
``repair_design -cap_margin 20``         -0.875 ns   312 / 20   same
routed-wire fix, three rounds            n/a         n/a        -0.875 ns, 1 / 0
func mode, setup repaired                +0.053 ns   306 / 19   +0.053 ns, 1 / 0
both modes free, hold repaired           -0.342 ns   306 / 19   -0.342 ns, 1 / 0
======================================== =========== ========== ===================

The first trial shows that ``repair_design`` leaves a third of the slew pins. It judges
each net on its placement estimate, so a net whose routed wire is longer than its Steiner
tree passes in the repair and fails on the extraction. The routed-wire fix reads the
pins over their limit from the timer, on the extracted wire, and gives each such net a
stronger driver of its cell family, by the ratio of the worst value to its limit and a
quarter more, or a buffer next to its driver where the family has none strong enough or
the driver is a macro. In the third trial its first round found 66 nets (34 drivers
resized, 32 buffered), its second one net, and its third none. The one slew pin that is
left lies on a net that the fix leaves alone (a clock net or a port's).

The last line of the table has ``scan_en`` and ``test_mode`` free and timed at the core
period, as the flow's constraints have them; the sign-off times them only in shift mode,
at 40 ns. Hold at ff is +0.109 ns, and the hold repair found no violation.

Changes and diodes
------------------

The third trial added 386 cells and changed or moved 279, and 1,629 nets have new pins.
``macro_side`` moved 57 new or changed buffers to their wire's side of a macro. The
diode round on the routed wire (``ECO_ANTENNA_DIODES=1``), inside an incremental global
route, put in 8,707 diodes, and ``check_placement`` passed after their legalization.
The stage took 6 min 28 s to that point.

The first trial's route of the changed nets on the base's wires
(``ECO_ROUTE_ON_BASE=1``) had 117,939 violations at the end of its first iteration, as
many as a route of the whole block, and was stopped. The stage therefore routes the block
from the guides after the ECO (``ECO_ROUTE_ON_BASE=0``).

Not run here: the detailed route after the ECO, its extraction and sign-off. The ECO on
the head's own route is in ``signoff-6``.
