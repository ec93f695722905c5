eco-15: the pivot floor on the base of signoff-6 (stopped)
=========================================================

This run is ``make signoff-eco SKIP_ECO=1`` of commit c77ba53 in build folder ``r1b``,
with ``ECO_THREADS=8`` and ``SIGNOFF_CORES=6``, on the final database of ``signoff-6``
and beside that run's sign-off. Its first step, ``make eco-layout``, was stopped after
37 min in the route of the block after the edit, because the machine's memory was down to
2 GB beside the base's sign-off; no database of the ECO revision was written, and its
views, sign-off and own checks were not run.

A first start a minute earlier, without ``SKIP_ECO=1`` on its command line, began the
timing ECO of the base stages in the same folder (the sign-off target depends on the base's
final database, and the ECO stage's settings differed) and was stopped in its extraction
before it wrote anything; the base's final database and its sign-off inputs were left as
they were.

From the stage's log:

- the patch of ``eco/pivot_floor.patch`` applied to the RTL of commit c921c1b with the
  same hunks, and ``eco-values`` found the floored stage 1 values (``rec_s1_bad`` 0,
  ``rec_s1_scale`` 0100, the rest as in ``eco-4``);
- 78 stage 1 flops gated, ``floor_hit`` through 5 buffers, 3 repeaters on
  ``u_bf_regs/ctrl_pivot_floor_en`` to its copy;
- 98 cells added and 205 nets rerouted, legalized with 254 um of total displacement
  (5.9 um at most);
- the route of the block from the guides after the edit: 129,993 violations after
  iteration 0 and 105,039 at 60 % of iteration 1, when it was stopped.

At that pace the route would have taken about as long as the base's (1 h 48 min on 12
threads), and the views and sign-off another 1 h 30 min, which did not fit the session
beside the base's sign-off.
