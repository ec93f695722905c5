grt-20: the channel below the weight banks held to half density, stopped
========================================================================

This run is ``make grt`` of a trial commit on 4 threads in build folder ``x2``: the head
flow with signoff-3's RTL, so that synthesis was kept, and ``CENTRE_SPREAD`` set to
``0.513 0.216 0.629 0.396 50``, a partial placement blockage that holds x 2000 to
2450 um, y 430 to 780 um of the core (the channel west of and below ``u_wgt_bank_a``,
where the global route of ``grt-16`` kept most of its overflow, ``paths-2``) to half of
the placement density. It was meant to be judged by the overflow after each round of
the global route against ``grt-16``.

Placement and the tree ran (setup after placement -0.11 ns against -0.08 ns in
``grt-16``'s), and the global route stopped before its first round::

    [ERROR GRT-0029] Pin load_slew40881/X does not have geometries below the max routing layer (met4).

Why that buffer's pin had no geometry on met1 to met4 was not read, and no overflow
figure was reached.
