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
clk         833 ps           10 ns            0 in func
ring_clk    20 ns            10 ns            timed in shift
==========  ===============  ===============  ==============

The functional period of ``clk`` is set once in each file (``clk_func_period``, 833 ps for the 1.2 GHz grade).
The bounds on the resets and the crossings at the top use it in both modes, so the shift mode loosens none of them.

Both clocks have 30 ps of setup and 10 ps of hold uncertainty.
Cells and nets are derated by 5% early and late.
The SRAM has a typical view only, so its instances take 10% instead.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
The tile's timing views are written without the driver, because the model would count it into every arc.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), so they stay right once
the clock tree is built.
The functional budgets of the stream, result and spine ports are kept in picoseconds from the 1000 ps period,
so at 833 ps they take a larger share of it (400 ps is 48.0%, 500 ps 60.0% and 300 ps 36.0%).
The scan ports take 40% of the period in both modes, which is 333.2 ps in ``func``.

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
``scan_in[31:0]``, ``scan_out[31:0]``    clk         333.2 ps, 0        4 ns, 0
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
None of these terms depends on the period, so the budget stays at 300 ps at 833 ps.
The tile keeps 833 − 30 − 300 = 503 ps from the pin to its input register (670 ps at 1000 ps), which its input
buffer and at most one tile width of wire use only in part.
The speed study timed the spine transport of the cluster as built with 287 ps to spare at 833 ps into the tiles
and 571 ps out of them (Speed grade study, Flat cluster).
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
``scan_in``, ``scan_out``                                both        333.2 ps  0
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

The arrivals above were measured on release 1.0's cluster, routed for 1000 ps.
For the 1.2 GHz grade both levels are synthesized and routed again, which moves the column registers, their
clock tree and the tile's input cells, so the arrivals must be measured again on the new layout
(``make port-budget``).
Until then the minimum delays above are kept.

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
The bounds on the reset synchronizers and the crossings are one functional ``clk`` period, 833 ps, in both modes.
The bound from ``rst_n`` to the ready outputs is one ``clk`` period of the mode at hand, because in the shift mode
the ready outputs' budget of 4 ns alone is longer than 833 ps.

===========================  ========================================  ====================  =====================
from                         to                                        bound                 clock latency
===========================  ========================================  ====================  =====================
``rst_n``, ``ring_rst_n``    first stage of ``u_reset_sync`` and       833 ps                ignored
                             ``u_ring_reset_sync``
``rst_n``                    ``src_ready``, ``tgt_ready``              one ``clk`` period,   ignored
                                                                       400 ps budget inside
``ring_rst_n``               ``ring_out_data``, ``ring_out_mark``      one ``ring_clk``      counted
                                                                       period, 40% inside
``ring_clk``                 configuration request and word into       833 ps                ignored
                             ``clk``
``clk``                      status request and word into              833 ps                ignored
                             ``ring_clk``
===========================  ========================================  ====================  =====================

* ``rst_n`` and ``ring_rst_n`` are asynchronous, and hold is false from both ports.
  Each port gets an input delay of 0 on its own clock only so that the flow's timer sees the bound.
  The deasserting edge must reach the synchronizer's first stage within the cycle in which it arrives, so that
  the counts of cycles after ``rst_n`` rises (two synchronizer stages before the ready outputs) hold.
  ``ring_rst_n`` takes the same bound, far inside the 20 ns ``ring_clk`` cycle of its own synchronizer, since
  one figure for both ports costs the layout nothing.
* The raw ``rst_n`` also holds ``src_ready`` and ``tgt_ready`` low, and the raw ``ring_rst_n`` holds the ring
  outputs low, through a gate with no register between.
  Each of these paths is bounded to one period of the output's clock, with the output budget counted in.
  For the ready outputs that is 833 ps in the functional mode, of which the output budget takes 400 ps, and for the ring outputs 20 ns,
  of which it takes 8 ns.
* ``clk`` and ``ring_clk`` are asynchronous.
  Every path between them is either a request or acknowledge into a two-flop synchronizer
  (``u_config_crossing`` and ``u_status_crossing``, each with ``u_request_sync`` and ``u_acknowledge_sync``) or
  a held word (``hold_q``) that is taken only after the synchronized request has arrived.
  The exceptions name these endpoints, and hold is false on them.
  Into ``clk`` the word register, and the arrival and clear flags that the word's answer and written bits
  decide, load two ``clk`` cycles after the request's first stage, so a word that settles within one cycle is
  stable when it is taken, and the request reaches its synchronizer within the cycle in which it changed.
  Into ``ring_clk`` the launching registers change on ``clk``, and one ``clk`` cycle keeps each path far inside
  the 20 ns ``ring_clk`` cycle in which the synchronized request makes the ring registers take the word.
  A timing run of the synthesized top finds no other path between the clocks, so a crossing added later
  without an entry here is timed as a synchronous path and shows as a setup failure.
  Clock groups are not used, because they would remove the bound.

The speed study kept these bounds at 1000 ps and timed the layouts of release 1.2 against them (Speed grade
study, Top groups).
From its reports, and not timed, the same layouts against 833 ps bounds give the following:

* The crossings keep 636 ps.
* The reset ports' paths into the synchronizers, which keep 611.4 ps against 1000 ps, keep about 444 ps.
* The raw ``rst_n`` to ``src_ready`` and ``tgt_ready`` misses by 10.8 ps if the bound counts clock latency.
  The timer adds the reference register's arrival (343.7 ps) to the launch of a max delay from a port but adds
  nothing at the capture, so that bound left 89 ps for a path of three gates.

The ready bound therefore ignores clock latency, as the synchronizer bounds do, and leaves the path 403 ps
(833 ps less the 400 ps output budget and the 30 ps uncertainty). On the first layout of the grade, with the
latency counted, it missed by 108.4 ps after the clock tree, where the path itself took 79.6 ps.
Sign-off's timing checks it with the other bounds.

The same crossings are listed for the crossing check in ``signoff/hambo_fpc_checks.toml``.

Synthesis target
----------------

Synthesis aims at 800 ps for both levels, while the SDC gives 833 ps.
It reads a copy of each SDC in which only ``clk_func_period`` differs (``TILE_SYNTH_PS`` and ``TOP_SYNTH_PS`` in
the Makefile), so the bounds on the resets and the crossings and the scan budgets tighten with it.
Synthesis sizes its netlist against its own estimate of the layout (wires, clock tree and port buffers), and
that estimate is what the layout then loses.
The speed study found the estimates pessimistic against the layouts of release 1.1 by 25 to 30 ps in the tile
(+4 ps estimated, +29.0 ps in the study and +34.5 ps in sign-off) and by 88 ps at the top (+34 ps, +122.4 ps and
+130.6 ps) (Speed grade study, Synthesis at the new periods).
Aimed at 800 ps, the tile's estimate is +6 ps and the top's −2 ps, the top's worst estimated path being a tile
scan path to a scan port rather than one of its adders.
Read at 833 ps these are about +39 and +31 ps, before the pessimism found above, so both levels are expected to
close 833 ps with 30 ps to spare.
Only the routed layouts can show it.

Repair margins
--------------

Each level's setup repair keeps a margin, and each level returns its SLVT data cells to LVT in the ECO stage
wherever the margin stays.
The margins come from what the flat cluster needs of the level, against the specification's setup requirement
and our flat aim of +30 ps.

* Flat timing reads a tile's own paths as the tile alone does.
  On release 1.4's pair, with sign-off's parasitics, the tile's worst path
  (``root_square_mantissa_s18[7]`` into ``weight_high_s19[16]``) kept +67.3 ps in every tile copy flat and
  +67.3 ps alone at SS, and the tile's worst hold path (+12.9 ps at FF) was the same both ways.
  The common part of the clock path is taken out by the reconvergence pessimism removal in both.
* The tile's ports are timed against their budgets alone and against the top's registers flat, so they need
  no margin of the tile beyond their budgets.
* The flow's extraction reads setup 2.9 to 6.8 ps more pessimistic than sign-off's.

So the tile's repairs keep the flat aim itself, 30 ps, at the clock tree, global route and ECO stages, and the
return to LVT keeps the same 30 ps.
Release 1.4 kept 50 ps there, because flat timing had been expected to read the tile slower, and the clock tree
stage made 1,135 of the tile's 3,002 SLVT data cells to meet it (``make slvt-trace``), although none of them sat
under 60 ps of slack in the routed tile.

The top's worst path sets the flat cluster's worst, 0.4 ps under the top alone on release 1.4 (+42.6 against
+43.0 ps).
The top's repairs keep 10 ps as before, because its clock tree stage reads 26 ps more pessimistic than the
routed top and its ECO stage meets the margin with room (+36.3 ps on release 1.4), and its return to LVT keeps
30 ps, the flat aim.
Hold repair runs after the return to LVT and may take a path under the margin, never under zero.
At the top it runs a second time on the extracted wires of its own routed cells, since endpoints beside them, such
as SRAM write data pins whose driver also feeds a padded pin, can come out of the route under the margin.

On tile route 15 and top route 38 both levels kept the aim alone (+33.2 and +35.4 ps at SS in sign-off), and the
flat cluster read +21.0 ps.
Its worst path is a stream input (``tgt_valid`` into ``u_target_buffer.write_entry[4]``), whose input delay
counts from the cluster's mean arrival in flat timing and from the top's own in the top alone, while its register
sits on the SRAM zone's tap, 15 ps early for the stream inputs' hold.
The top alone reads such a path 14 ps better than the flat cluster, so the top's return to LVT would need about
44 ps kept on its stream input paths to leave the flat aim, and it keeps 30 ps.

The square derivative's top repairs at 40 ps and returns SLVT cells to LVT at 40 ps.
Its first layout read +27.3 ps for the top alone and +17.4 ps flat at SS on a stream input
(``tgt_data[112]`` into ``u_target_buffer.ready_q``), about 10 ps apart, and only 29 of its endpoints stood
under 40 ps at the top alone, so the larger margin costs little.
Its released layout reads +44.2 ps for the top alone and +32.2 ps flat.
