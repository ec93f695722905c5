signoff-1: first whole sign-off run
===================================

This run is ``make signoff`` at commit 27ed244 in the build folder of ``route-1``. The
synthesis, floorplan, placement, tree, global and detailed route stages were up to date
by the content of their inputs, so only the final stage ran again, now with the hook
that renames the clock buffers whose names equal their nets'. ``scripts/signoff.sh``
then ran ``signoff run signoff/seatbf.toml -j 8 --record`` and, beside it, the
project's own checks on the final database. The whole run took 3738 s, of which the DRC
took 3384 s, on a machine shared with a global route and other runs.

.. image:: signoff-1.png
   :width: 100%

Signal wire of the routed database over the met1 to met4 track of each 20 um tile, in
steps of 6.25 %, the darkest at 44 % and above, with the macros grey (``make
route-image`` on the final DEF). The dark block west of the middle band is the solver's
centre.

Verdict
-------

The command ended with ``SIGNOFF FAIL``: every failing check was on the pending list,
except that two pending rows had nothing left to cover. The parasitics check now passes,
since the renamed buffers no longer hide their nets, and this whole run is the record
that the ``record`` row had waited for. Both rows are removed, and every other failing
check is covered by its row. The figures went to ``runs/signoff.csv``.

=================== ======== ==============================================================
check               result   figure
=================== ======== ==============================================================
lock, design        pass
size                open     163,600 cells without buffers and ties, against 114,000
bench, coverage     pass
structure, equiv    pass
crossings, gatesim  pass
mutants             pass
rtl                 open     491 of 11,441 registers differ, 87 of 87 outputs equal
placement           pass
antenna             open     2,070 nets, worst ratio 997 (limit 400) on ``bank_addr[25]``
lvs                 open     638 faults at the 2 kbyte SRAMs, one supply short
parasitics          pass
electrical          open     4,749 slew and 1,034 load pins at ss
slack               open     setup -15.164 ns at ss (5,702 endpoints), -5.396 ns at tt;
                             hold -1.266 ns at ss, -0.828 ns at tt, -0.455 ns at ff;
                             recovery -0.518 ns at ss; output hold -0.095 ns at tt;
                             shift mode recovery -4.764 ns and setup -3.544 ns from
                             ``rst_n``
corners, exceptions pass
constrained, sdc    pass
clocks              open     port registers 1.678 ns from the mean at ss, clock-pin slew
                             1479 ps at tt
grid, macros        pass
power, ir           pass     174.7 mW, 0.060 % and 0.047 % drop
drc                 open     139 m1.2, 5 m2.2, 2 m3.2 and 1 m3.7 markers
routing             open     84 rule markers (shorts and spacing on met1 to met3), 7 shorts
=================== ======== ==============================================================

The DRC finished for the first time. Its markers, the LVS faults and the router's shorts
lie in the same few places, where two lane result nets (``lane0_value[88]`` and
``lane1_value[14]``) cross ``u_cov_bank0`` and ``u_cov_bank3`` on met1 to met3. The
router left those wires unfinished at its limit of 15 iterations. The routed database
was not changed, so the timing, antenna and clock figures match those of ``route-1``
within the few picoseconds that the renaming moved.

The project's own checks on the final database:

=================== ======== ==============================================================
check               result   figure
=================== ======== ==============================================================
check-floorplan     pass     122 items, utilization listed as a miss
clock-report        fail     ``clk`` skew 1635 ps at ss, 923 ps at tt, 615 ps at ff;
                             insertion 5.997 ns at ss, 3.488 ns at tt (placement
                             parasitics)
scan-shift          pass     every chain of the final netlist
xprop               pass     no control output unknown after reset
port-trace-compare  pass     the final netlist against the frozen RTL on all 12 runs
=================== ======== ==============================================================

The clock report reads placement parasitics on the routed database, so its figures
leave out the routed clock wire.

Not checked
-----------

The layout is that of ``route-1`` and has none of the later changes to synthesis, the
clock tree or global routing.
