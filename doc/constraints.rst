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
The minimum input delays are taken from the routed cluster (see Tile minimum delays below).
The minimum output delay is 0, so hold at the outputs is checked against a change right at the clock edge.

=======================================================  ==========  ========  ========
ports                                                    direction   max       min
=======================================================  ==========  ========  ========
``rst_n``                                                in          300 ps    5 ps
``src_load``, ``src_valid``, ``src_x``, ``src_y``,       in          300 ps    0
``src_z``, ``src_mass``
``tgt_valid``, ``tgt_x``, ``tgt_y``, ``tgt_z``           in          300 ps    6 ps
``pass_start``                                           in          300 ps    8 ps
``cfg_softening``, ``cfg_scale_acc``, ``cfg_scale_pot``  in          300 ps    2 ps
``term_valid``, ``term_ax``, ``term_ay``, ``term_az``,   out         300 ps    0
``term_pot``
``scan_in``, ``scan_out``                                both        400 ps    0
every port in shift                                      both        4 ns      as in func
=======================================================  ==========  ========  ========

These budgets are the tile's own and stand in ``signoff/force_tile.toml``.
The tile's ``rst_n`` is a registered output of the top, so it is an ordinary synchronous input here.

Tile minimum delays
-------------------

Every spine input of a tile is driven by a column register of the top (``tile_column``) through an inverter
or buffer and the wire to the pin row.
Its data cannot change before that register's clock to output and the wire, shifted by the difference between
the column register's clock and the mean clock of the tile's flops.
We take those terms from the routed cluster instead of estimating them.

``make port-budget`` links both routed netlists with their extracted parasitics, as the flat timing check
does, and reads for every spine input pin of all eight tile copies the earliest arrival less the mean clock
arrival of the flops of that copy.
Each flop counts midway between its early and late arrival, as ``at_mean_arrival`` takes it.
The arrival is read at the first cell behind the pin and taken back to the pin by the wire between them in the
tile alone, which is under 1 ps.
The same run times the tile alone under its own constraints and gives, for each pin, the hold slack in the
cluster less that in the tile alone (the slack growth).
This is how far the tile's minimum delay could grow before the tile alone would be less strict than the
cluster at that pin.

The figures below come from the sign-off netlists and parasitics of release 1.0 (tile route 6 and top route 7,
commit c0cf6b3), with that release's constraints, in which every minimum delay was 0.
FF gives the earliest arrivals, and the shift mode gives the same figures as the functional one.

==============  ====  =====================  ==============================  =======  =======  ==============
group           pins  FF (min, 10%, median)  earliest pin at FF              TT min   SS min   growth, FF min
==============  ====  =====================  ==============================  =======  =======  ==============
``rst_n``       8     15.7, 15.7, 25.9 ps    ``u_tile_s1/rst_n``             24.9 ps  40.1 ps  30.5 ps
``src_*``       944   2.1, 9.7, 12.7 ps      ``u_tile_n3/src_mass[19]``      11.4 ps  26.5 ps  10.7 ps
``tgt_*``       776   16.0, 19.3, 23.9 ps    ``u_tile_s0/tgt_y[14]``         25.2 ps  40.0 ps  30.3 ps
``pass_start``  8     18.6, 18.6, 27.8 ps    ``u_tile_n0/pass_start``        29.3 ps  47.6 ps  35.7 ps
``cfg_*``       280   12.5, 17.9, 26.7 ps    ``u_tile_n1/cfg_scale_pot[6]``  22.5 ps  38.5 ps  27.4 ps
==============  ====  =====================  ==============================  =======  =======  ==============

The ``src_*`` pins of ``u_tile_n3`` are the earliest of the cluster.
The column's next-source registers (``north_next``) that drive them sit behind their own clock gate on the
tap of column 2, and are clocked about 32 ps before the mean of that tile's flops at FF, so their data
reaches the pins only a few picoseconds after the mean.
The other seven copies' ``src_*`` pins arrive 8.1 ps or more after their mean.

Each group's minimum delay is its earliest arrival at FF less 10 ps, rounded down to whole picoseconds.

* OCV takes no share of the margin.
  The tile alone counts its input delays from the reference flop's early arrival, about 7 ps before the mean
  at FF, and the flat run derates the top's launch and the tile's capture as sign-off does.
  At every pin the slack growth exceeded the arrival by at least 8.1 ps.
* The 10 ps allow for the top to move.
  The top's hold repair only lengthens these paths, but a top rebuilt on new tile views redoes its clock tree
  and repair and can move a column register against its tile.
  The mean clocks of the tile copies at FF lie between 196.6 and 207.2 ps, so columns already differ by
  10.6 ps, and we allow about that much.
* The flow's own extraction gave arrivals 0.5 to 1.4 ps later than sign-off's, so sign-off's figures are used.

================  ==============  ==========  =========
group             earliest at FF  min before  min now
================  ==============  ==========  =========
``rst_n``         15.7 ps         0           5 ps
``src_*``         2.1 ps          0           0
``tgt_*``         16.0 ps         0           6 ps
``pass_start``    18.6 ps         0           8 ps
``cfg_*``         12.5 ps         0           2 ps
================  ==============  ==========  =========

The same delays apply in the shift mode, because hold does not depend on the period and the column
registers and their tree are the same in both modes.
They rest on the top as built.
When the top's column registers, its clock tree or the tile's pin row change, ``make port-budget`` must be run
again, and each group's earliest arrival at FF must stay at or above its minimum delay.

The ``term_*`` outputs are captured by the column's term registers (``north_terms_q``, ``south_terms_q``)
behind their own clock gates.
At every output pin the cluster's hold slack was lower than that of the tile alone, by 7.9 ps at the median
and 15.3 ps at worst at FF (``u_tile_n2/term_az[29]``), and by up to 34.3 ps at SS.
The top's capture side therefore supports no minimum output delay above 0, and the tile alone would need about
−16 ps to cover the cluster.
The top's own hold check, which reads the tile's timing model, covers these paths, and the flat run gives them
at least 18.6 ps of hold slack at FF, so the minimum output delay stays at 0.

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
