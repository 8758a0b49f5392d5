Constraints
===========

Each level has one SDC file (``constraints/force_tile.sdc`` and ``constraints/hambo_fpc.sdc``), in picoseconds
and femtofarads.
The file is arranged by clock and interface, and it serves both the layout flow and the sign-off modes.
The reader names the mode (``func`` or ``shift``) in ``SIGNOFF_MODE``, and with none named the file gives
``func``.
The functional mode holds ``scan_en`` low by case analysis.
The shift mode leaves it free and gives it 40% of the shift period, like every other port, so its buffer tree
is timed at SS and FF to every scan flop and every clock gate's test enable.
From the clock tree on, the flow reads the file once for each mode and repairs both (scenes ``SS``, ``FF``,
``SS_shift`` and ``FF_shift``), so shift paths get hold repair and the flow sets no exception of its own.
The timing views of both levels are written in the shift mode, because a model cannot hold a case analysis and
the top needs the tile's scan arcs as well as its functional ones.

Clocks and modes
----------------

==========  ===============  ===============  ==============
clock       ``func``         ``shift``        ``scan_en``
==========  ===============  ===============  ==============
clk         1.0 ns           10 ns            0 in func
ring_clk    20 ns            10 ns            timed in shift
==========  ===============  ===============  ==============

Both clocks have 30 ps of setup and 10 ps of hold uncertainty.
Cells and nets are derated by 5% early and late.
The SRAM has a typical view only, so its instances take 10% instead.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
The tile's timing views are written without the driver, because the model would count it into every arc.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), so they stay right once
the clock tree is built.

Top ports
---------

=======================================  ==========  =================  ================
ports                                    clock       func (max, min)    shift (max, min)
=======================================  ==========  =================  ================
``src_valid``, ``src_data``,             clk         400 ps, 0          4 ns, 0
``tgt_valid``, ``tgt_data`` (in)
``src_ready``, ``tgt_ready`` (out)       clk         400 ps, 0          4 ns, 0
``res_valid``, ``res_data`` (out)        clk         500 ps, 0          4 ns, 0
``ring_in_*``, ``ring_out_*``            ring_clk    8 ns, 0            4 ns, 0
``scan_in[31:0]``, ``scan_out[31:0]``    clk         400 ps, 0          4 ns, 0
``scan_in[32]``, ``scan_out[32]``        ring_clk    8 ns, 0            4 ns, 0
``scan_en`` (in)                         clk         case analysis 0    4 ns, 0
=======================================  ==========  =================  ================

Tile ports
----------

Every tile port is registered inside the tile, and the top registers the other side in the column's spine
registers (``tile_column``), next to the tile's pin row.
The budgets therefore only have to cover the transport between a spine register and a tile pin.

For an input, the top's share is made up of:

* the clock to output delay of a spine flop at SS, about 60 ps,
* the wire from the spine register to the pin row, up to 30 um with one repeater, about 120 ps,
* the skew between the top's registers and the tile's, at most 60 ps by the clock plan.

That is 240 ps, and we give the top 300 ps.
The tile keeps 1000 − 30 − 300 = 670 ps from the pin to its input register, which its input buffer and at most
one tile width of wire use only in part.
Outputs are the mirror image: the tile's output register and pin buffer must be done 300 ps before the next
edge, and the top's wire to its capture register, its setup and the skew fit in those 300 ps.
Both minimum delays are 0, so hold is checked against a change right at the clock edge.

=======================================================  ==========  ========  ========
ports                                                    direction   max       min
=======================================================  ==========  ========  ========
``rst_n``, ``src_*``, ``tgt_*``, ``pass_start``,         in          300 ps    0
``cfg_*``
``term_valid``, ``term_ax``, ``term_ay``, ``term_az``,   out         300 ps    0
``term_pot``
``scan_in``, ``scan_out``                                both        400 ps    0
every port in shift                                      both        4 ns      0
=======================================================  ==========  ========  ========

These budgets are the tile's own and stand in ``signoff/force_tile.toml``.
The tile's ``rst_n`` is a registered output of the top, so it is an ordinary synchronous input here.

Exceptions
----------

All exceptions are at the top.
Each has its reason in a comment right above it in the SDC.

* ``rst_n`` and ``ring_rst_n`` are asynchronous.
  The path from each port to the first stage of its synchronizer (``u_reset_sync`` and ``u_ring_reset_sync``)
  is bounded by ``set_max_delay 1000 -ignore_clock_latency``, and hold is false from both ports.
* The raw ``rst_n`` also holds ``src_ready`` and ``tgt_ready`` low, and the raw ``ring_rst_n`` holds the ring
  outputs low, through a gate with no register between.
  Each of these paths is bounded to one period of the output's clock, with the output budget counted in.
* ``clk`` and ``ring_clk`` are asynchronous.
  Every path between them is either a request or acknowledge into a two-flop synchronizer
  (``u_config_crossing`` and ``u_status_crossing``, each with ``u_request_sync`` and ``u_acknowledge_sync``) or
  a held word (``hold_q``) that is taken only after the synchronized request has arrived.
  The exceptions name these endpoints, and each is bounded to one ``clk`` period by
  ``set_max_delay -ignore_clock_latency`` from the other clock, with hold false on the same endpoints.
  A timing run of the synthesized top finds no other path between the clocks, so a crossing added later
  without an entry here is timed as a synchronous path and shows as a setup failure.
  Clock groups are not used, because they would remove the bound.

The same crossings are listed for the crossing check in ``signoff/hambo_fpc.toml``.
