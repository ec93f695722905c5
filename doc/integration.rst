Integration notes
=================

seatbf is delivered as one hard block for the SoC's sky130hd floorplan. This manual
gives what the chip team needs to place, power, clock and program it. Port behaviour
is in the interface manual, and the block's function in the specification.

Views
-----

``make views`` writes the hand-off views of the final database into ``views`` under the
flow's build folder (``build/flow/views`` unless ``VIEWS`` names another). The target fails
if any of the files below is missing or empty. None of them is committed.

=============================== ========================================================== ===============
file                            contents                                                   corner
=============================== ========================================================== ===============
``seatbf.gds``                  layout, with the kit cells and the SRAM macros             all
``seatbf.lef``                  abstract, with the signal pins, the met5 supply pins and   all
                                obstructions over the whole block on li1 to met4
``seatbf.v``                    final netlist with scan chains, without taps, fill and     all
                                decap cells
``seatbf_pg.v``                 final netlist with every cell and its ``vccd1`` and        all
                                ``vssd1`` connections, for LVS
``seatbf_ss_100C_1v60.lib``     timing model                                               ss_100C_1v60
``seatbf_tt_025C_1v80.lib``     timing model                                               tt_025C_1v80
``seatbf_ff_n40C_1v95.lib``     timing model                                               ff_n40C_1v95
``seatbf_ss_100C_1v60.spef``    parasitics, extracted with the maximum RC rules            ss_100C_1v60
``seatbf_tt_025C_1v80.spef``    parasitics, extracted with the nominal RC rules            tt_025C_1v80
``seatbf_ff_n40C_1v95.spef``    parasitics, extracted with the minimum RC rules            ff_n40C_1v95
``seatbf.sdc``                  constraints in functional mode                             all
``seatbf_shift.sdc``            constraints in shift mode                                  all
``seatbf_common.sdc``           clocks, port budgets and exceptions of both modes          all
=============================== ========================================================== ===============

Each timing model is written in an OpenROAD session of its own, in which only that
corner's standard-cell Liberty is loaded, together with the SRAMs' typical view. A model
written with several corners loaded would take the latest clock-to-output of all of
them, and a hold check against the fast view would then pass where the block fails. The
models are built from the extracted parasitics and the flow's constraints, which leave
``test_mode`` and ``scan_en`` free, so the arcs of both modes are included. Each model
contains the setup and hold arcs of the inputs, the clock-to-output arcs and the clock
insertion delay. An arc holds the latest of the block's paths at its corner, so at the
top a hold check on an output driven by paths of unequal length is optimistic.

The models contain no derate. The block's own derates, including the wider one on the
SRAMs, are left out when a model is written, so the SoC applies its own derate to the
model arcs. No output port is reached from an SRAM, and the target fails if one is,
because the SRAMs' derate would then be missing from the model.

In the abstract, met1 to met4 are obstructed over the whole block because the block's
own routing fills them, and the SoC routes no signal across the block. Met5 has no
obstruction, because its only shapes are the supply straps, which are the pins. The SoC's
met5 grid can therefore run over the block and overlap them.

``seatbf.sdc`` and ``seatbf_shift.sdc`` set the clock periods and source
``constraints/seatbf_common.sdc``, which in turn sources the sign-off procedures in
``/opt/signoff/sdc.tcl``. They must be read from a folder that holds
``constraints/seatbf_common.sdc``, with those procedures installed.

For a trial on a placed database, ``VIEWS_ODB``, ``VIEWS_SDC`` and ``VIEWS_GDS`` name the
inputs in place of the final ones, and ``VIEWS_PARASITICS=placement`` takes placement
estimates in place of extraction, which finds no wires there and stops the target.

Placement in the SoC
--------------------

The outline is a rectangle about twice as wide as tall, fixed at RTL freeze. Pins sit
on three edges, so the block is placed with its west edge toward the range-FFT block,
its east edge toward the consumer of beam samples and the occupancy map, and its south
edge toward the APB fabric and the clock and reset sources.

======= ========================================================================
edge    pins, in order
======= ========================================================================
west    ``snap_valid``, ``snap_first``, then ``snap_data`` by channel
east    ``beam_valid``, ``beam_first``, ``beam_bin``, ``beam_data``, then the map
south   APB, then ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, clocks
        and resets
======= ========================================================================

Signals use met1 to met4 inside the block. Met5 is left to the SoC grid.

Power
-----

The block's grid has met1 rails, met4 vertical straps and met5 horizontal straps at
the SoC grid's pitch. The met5 straps are the block's supply pins for ``vccd1`` and
``vssd1``, and the SoC grid joins them on met5, where its own straps continue them. The SRAMs are joined to the met4
straps through their own met4 supply pins. Static IR drop is held within 3 % per rail
inside the block, with each SRAM taken as 4 mW. The SoC's own drop above the met5
pins adds to that figure, so the chip's budget must leave room for it.

Clocks and resets
-----------------

``clk`` (80 MHz) and ``pclk`` (50 MHz) are asynchronous. Every crossing between them
goes through a two-flop synchronizer inside the block, so no timing relation is needed
at the SoC level. Each reset must be held low for at least 60 ns (120 ns with the
25 MHz test clocks). The block contains its own reset synchronizers.

Port budgets are 5.0 ns of input delay on the snapshot ports, 6.25 ns of output delay
on the beam and map ports and 9 ns on the APB ports, all counted from the mean clock
arrival at the block's registers. The timing models carry the block's insertion delay,
so the SoC tree is balanced against them.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz.
``scan_in[i]`` feeds chain *i* and ``scan_out[i]`` ends it. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``pclk``. Each unit's clock gate opens on ``scan_en``, and
``test_mode`` routes the raw reset ports to the flops.

Software
--------

After ``rst_n`` is released the block clears its memories for 512 cycles, and
``STATUS.CORE_READY`` rises. Until then every APB transfer fails with ``apb_pslverr``.
Software then loads the 256 words of the steering table, writes ``COV_CFG`` and the
breathing settings, and sets ``CTRL.SOLVE_EN``.

The reset value of ``DIAG_LOAD`` gives 16 units of diagonal loading, which is about
twice the residue that rounded forgetting leaves on an off-diagonal entry. Bins that
fall silent after activity then reach a non-positive pivot and are abandoned, so
software should write ``DIAG_LOAD`` at 0x300 or more. Noise-free single targets need
about 0x1000.
