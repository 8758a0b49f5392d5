Integration notes
=================

Hambo-FPC is delivered as one hardened top level, ``hambo_fpc``, that holds
eight copies of the hardened ``force_tile`` and six kit SRAMs
(``fakeram_256x128``).
The chip places sixteen clusters.
This note is for the chip integrator: what sits on each edge, how the clocks,
resets, scan and power must be fed, which views are handed off and what
sign-off covered.
The ports and their behaviour are specified in the Hambo-FPC interface
specification.
Every figure below names the run that gave it; the runs are listed in the
runs table.

Change in release 1.7.1
-----------------------

Release 1.7.1 lays both tops of release 1.7 out again with the clock tree
stage mended for the tops' hold cells (run record "Hold cells at the
tops"), and their views are new.
The RTL, the tiles, the outlines, the pins, the layers and the port budgets
do not change, and the tiles' layouts are rebuilt byte for byte.
The cluster's mean clock insertion at SS moved from 260.6 to 264.9 ps in the
2:1 pair and from 244.3 to 244.8 ps in the square derivative (Clocks,
below), so a chip tree balanced on release 1.7 must be checked again.
The cluster draws about 1.9 mW (2:1) and 1.3 mW (square) more than in
release 1.7, most of it in the top's clock gates and tree (Power, below).

Change in release 1.7
---------------------

Release 1.7 mends the configuration path of both pairs (interface
specification, Configuration transfer and Resets).
A host sees two changes: a STATUS write no longer sends the configuration,
and after ``rst_n`` the first pass waits for the answer to the cluster's
own fetch, which takes the ring registers as they are then.
After a ring reset alone, the host writes SOFTENING and SCALE again before
it relies on them, as before.
Both tops were laid out again (top route 39, square top route 6), and their
views are new.
The tiles, the outlines, the pins, the layers and the port budgets do not
change, and the tiles' layouts are rebuilt byte for byte.
The cluster's clock insertion moved by up to 6 ps (Clocks, below), so a
chip tree balanced on release 1.6 must be checked again.

Change in release 1.5
---------------------

Release 1.5 rebuilds the clock gates' copies of both levels for power, at
the same period, function, outline, pins, layers and port budgets, and both
levels were laid out again (tile route 15, top route 38).
Every view is new.
The cluster draws 135.4 mW at TT on the workload, 6.4 mW less than release
1.4, and its clock insertion moved by 2 to 3 ps (Clocks, below), so a chip
tree balanced on release 1.4 must be checked again.

Change in release 1.4
---------------------

Release 1.4 rebuilds the clock of both levels at the same period, function
and outline, and both levels were laid out again (tile route 14, top route
37).
Every view is new, and the pins, the outline, the layers and the port
budgets do not change.
The cluster's clock insertion fell, by a different amount at each corner,
so the chip's tree must be balanced again (Clocks, below).
The tile's clock pin now loads its tree's first level directly, and its
Liberty gives the new tree's delay.

Change in release 1.3
---------------------

Release 1.3 is the 1.2 GHz grade: ``clk`` runs at 833 ps in the functional
mode, with release 1.2's function, and both levels were laid out again.
Every view is new and is written at 833 ps.
The tile is 1.026 um wider (54.702 x 74.25 um), so its abstract, its pins'
x positions on the south edge and the top's die (370.116 x 188.730 um)
change; the pin order, the pin edges and the layers do not.
The cluster's clock insertion is in Clocks below.

Change in release 1.2.1
-----------------------

Release 1.2.1 hands off release 1.2's function and views.
Every view but the notes is release 1.2's, byte for byte, and the two GDS
files differ only in the dates in their headers (run record "Release
1.2.1").
What changed is the sign-off of the top with the ECO'd tile, which now
passes under the release bars (Sign-off, below), and the cases.
SOFTENING's sign bit is ignored by the cluster, as it was in release 1.2
(interface specification, Registers).

Change in release 1.2
---------------------

Release 1.2 changes one case of the tile's function.
A source at exactly a target's position now adds nothing to that target's
result, whatever SOFTENING holds (interface specification, Results).
In release 1.1 it added −m/ε to the potential when SOFTENING was not zero,
so a host that subtracted that self term from every potential must stop
doing so.
Ports, word formats, the ring, resets, the 40-cycle latency and the
throughput are those of release 1.1.

The ECO'd tile drops into the same place:

* its abstract LEF is byte for byte release 1.1's, so the outline, pins and
  blockages are unchanged;
* no cell was added, moved, resized or removed, and two nets inside the tile
  were routed again on its own layers (run record "ECO of release 1.2");
* its Liberty tables at SS, TT and FF differ from release 1.1's by at most
  0.06 ps, and the scan chains are unchanged;
* the top's database is release 1.1's top route 11, and only its GDS is
  merged again with the ECO'd tile.

Views
-----

``make handoff`` builds every view of both levels into ``build/handoff/``,
one folder a level, and writes ``MANIFEST.tsv`` beside them with each file's
SHA-256, size, the commit and the make target that made it.
In release 1.2 the tile's views (GDS, LEF, netlists, SPEF, Liberty and SDC)
come from the ECO'd tile and the top's GDS is merged with it, while the top's
other views come from its unchanged database.
``make check-views`` reads the views back and fails where they disagree:
the LEF's outline and pins against the DEF's, the netlists' ports against
the LEF's pins, and the top's slow Liberty against the routed top's own
timing at every port bit, within 5 ps.

==========================  ====================================================
file                        contents
==========================  ====================================================
``LEVEL.gds``               the layout; the top's holds the tile's GDS, and the
                            SRAMs stay outlines, as the kit has no layout
``LEVEL.lef``               abstract; M1 to M5 are blocked over the tile, so the
                            top routes across it on M6 and M7 only
``LEVEL_slow.lib``,         timing models at SS, TT and FF from the routed
``_typical.lib``,           layout with extracted parasitics, one corner a
``_fast.lib``               session, written without the port driver and in
                            the shift mode, so they carry scan arcs too
``LEVEL.v``                 netlist without fill, decap and tap cells
``LEVEL_physical.v``        netlist with every instance
``LEVEL_slow.spef`` ...     extracted parasitics at SS, TT and FF
``LEVEL_func.sdc``,         the constraints of each mode, resolved
``LEVEL_shift.sdc``
==========================  ====================================================

The SRAM has a typical timing view only, so the top's SS and FF arcs through
the SRAMs rest on that view under a 10% derate and are estimates.
The model writer leaves out exceptions with ``-to`` or ``-through`` (the
reset and crossing bounds of the top); ``NOTES.txt`` in the hand-off folder
lists them, and the integrator must carry them into the chip's constraints.

Outline and pins
----------------

========  ====================  =============================================
level     outline (um)          pins
========  ====================  =============================================
top       370.116 x 188.730     M6, every second track (0.128 um), west and
                                east edges, grouped about the spine axis at
                                y = 94.365 um
tile      54.702 x 74.250       M5, every second track (0.096 um), 424 pins
                                on the south edge, 40.70 um centred
========  ====================  =============================================

.. image:: images/force_tile_routed.png
   :width: 320

The routed tile of tile route 15 (54.702 x 74.25 um), drawn from the layout
built at commit dd5c659, which release 1.5's clean clone rebuilt byte for
byte, with its 424 pins along the south edge and its M5 straps.

==========  ===============================================================
top edge    ports, from the spine axis outwards
==========  ===============================================================
west        ``clk``, ``rst_n``, ``scan_en`` on the axis; ``tgt_valid``,
            ``tgt_ready``, ``tgt_data`` north of them, then ``ring_clk``,
            ``ring_rst_n``, ``ring_in_*``; ``src_valid``, ``src_ready``,
            ``src_data`` south, then ``scan_in``
east        ``res_valid`` and ``res_data`` on the axis; ``ring_out_*``
            north; ``scan_out`` south
==========  ===============================================================

The west neighbour (the host's list feed) drives the two streams and samples
``src_ready`` and ``tgt_ready`` in the same cycle.
The east neighbour, the orbit integrator, takes one result a cycle and gives
no backpressure.
Clusters are chained on the ring from west to east.

Clocks
------

``clk`` runs at 1.2 GHz (833 ps) and ``ring_clk`` at 50 MHz, asynchronous to each
other.
In scan shift both run at 100 MHz.
The chip's clock tree must deliver each clock to the port so that the port
budgets below hold; the cluster's own insertion delay from the port to its
registers is:

==============  ==========  ==========  ==========  ==============================
clock           SS          TT          FF          registers at SS, flat
==============  ==========  ==========  ==========  ==============================
``clk``         255.6 ps    206.8 ps    182.0 ps    238.4 to 280.8 ps (42.5 ps)
``ring_clk``    113.1 ps    85.2 ps     70.4 ps     228 registers of the ring
==============  ==========  ==========  ==========  ==============================

The corner figures are sign-off's mean arrival at the top's registers, and
the last column is the range over every register of the cluster, tiles
included, from the flat clock report, both on the layouts of top route 40
and tile route 15 (release 1.7.1).
The tiles' registers come at 268.8, 218.4 and 192.9 ps at SS, TT and FF,
and the cluster's mean is 264.9, 214.9 and 189.6 ps (release 1.7: 260.6,
210.9 and 185.6 ps).
Release 1.3's top registers came at 333.1, 246.8 and 199.7 ps, so a chip
tree that was balanced on release 1.3 must be balanced again at every
corner.
Each column's tile pins hang on a tile driver of their own on the trunk,
and each tile's tree takes 109.2 ps at SS from its pin to its registers.
The SRAMs are clocked ahead of the registers (243.9 ps at SS, 142.2 ps at
FF), for the hold of their inputs.

Resets
------

Each reset is asynchronous at the port and is synchronized inside the block,
so its clock must run while it is low.

==============  =============================
reset           shortest pulse
==============  =============================
``rst_n``       16 ``clk`` cycles
``ring_rst_n``  4 ``ring_clk`` cycles
==============  =============================

The two may be applied in any order, alone or together.
Every cluster of one ring must take the same ``ring_rst_n``, because a
segment reset alone cuts a packet that is leaving it, and its east neighbour
acts on what is left.

Port budgets
------------

==================================  ==========  =========================
ports                               mode        budget outside the block
==================================  ==========  =========================
``src_*``, ``tgt_*`` inputs         func        400 ps input delay
``src_ready``, ``tgt_ready``        func        400 ps output delay
``res_*``                           func        500 ps output delay
``ring_in_*``, ``ring_out_*``       func        40% of the ring period
``scan_en``                         func        held low
every port, ``scan_en`` included    shift       40% of the 10 ns period
==================================  ==========  =========================

Budgets count from the mean clock arrival at the block's registers, and every
minimum delay is 0.
Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and every output
to see 10 fF.

Scan
----

The cluster has 33 scan chains, each on one clock, shifted at 100 MHz with
``scan_en`` high.
Chain 4t + k enters at ``scan_in[4t + k]``, runs through chain k of tile t
(tiles in the order n0 to n3, s0 to s3), then through the top's flops next to
that tile, and leaves at ``scan_out[4t + k]``.
Chain 32 holds the ring domain on ``ring_clk``.
Every scan flop drives the next from its inverted output, so a chain of odd
length returns its data inverted.

==========  ================  ============================  ====================
chains      through           flops                         inverted
==========  ================  ============================  ====================
0 to 3      ``u_tile_n0``     1,165, 1,165, 1,165, 1,167    yes, yes, yes, yes
4 to 7      ``u_tile_n1``     1,165, 1,165, 1,165, 1,167    yes, yes, yes, yes
8 to 11     ``u_tile_n2``     1,165, 1,165, 1,165, 1,167    yes, yes, yes, yes
12 to 15    ``u_tile_n3``     1,165, 1,165, 1,165, 1,167    yes, yes, yes, yes
16 to 19    ``u_tile_s0``     1,163, 1,164, 1,164, 1,165    yes, no, no, yes
20 to 23    ``u_tile_s1``     1,164, 1,164, 1,164, 1,165    no, no, no, yes
24 to 27    ``u_tile_s2``     1,164, 1,164, 1,164, 1,165    no, no, no, yes
28 to 31    ``u_tile_s3``     1,164, 1,164, 1,164, 1,165    no, no, no, yes
32          ring domain       228                           no
==========  ================  ============================  ====================

The lengths and inversions are those that the scan shift check walked in the
routed netlists of top route 40 and tile route 15 (release 1.7.1), and a
pattern shifted
through every chain came back after exactly that many cycles
(``make scan-shift-top``).
The tile's own chains hold 814 and 815 flops.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at the
slow corner).

* Tile: M1 and M2 followpins and M5 straps of 0.216 um every 5.4 um, which
  are also its supply pins. Nothing above M5.
* Top: the same rails, M5 straps of 0.216 um in the spine and the channels,
  M8 straps (1.0 um over the tile rows, 0.5 um in the spine, VDD and VSS
  every 4 um) and M9 straps of 2.0 um, VDD at x = 1.44 + 8k um and VSS 4 um
  east of each. M8 and M9 carry only the grid.
* Via stacks join M5 to M8 wherever two straps of one net cross, 180 over
  each tile, the same in every copy.

The top is fed from bumps above it, VDD and VSS each on a 40 um grid with
16 um pads, VSS half a pitch off VDD.
The grid was drawn for a VDD bump over the die centre, at
(183.249, 94.365) um, so VDD bumps sit at (23.249 + 40i, 14.365 + 40j) and
VSS bumps at (3.249 + 40i, 34.365 + 40j): 45 VDD and 40 VSS bumps over the
die.
The cluster must be placed on the chip's bump grid so that a VDD bump lies
over its centre, or the grid's M9 straps no longer fall under the pads.

The static drop limit of 3% per rail is shared as 1.0% for the tile and
2.0% for the top, with each SRAM counted at the specification's 4.8 mW for
the 1.2 GHz grade.

==============================  ==================  ==================
figure, sustained workload      tile (route 15)     top (route 40)
==============================  ==================  ==================
power at TT                     11.40 mW            165.91 mW
static drop, limit              0.49%, 1.0%         1.27%, 2.0%
==============================  ==================  ==================

The top's 165.91 mW counts the SRAMs twice.
Sign-off's power check adds the specification's 4.8 mW for each SRAM, which
the specification takes for static IR drop, on top of the SRAM's own power
model, and counts each tile copy at the tile's own figure.
By the power check's instance table the sum is:

================================================  ==========
part of the top's figure                          power, TT
================================================  ==========
the top's own cells                               25.73 mW
the six SRAMs, by their model on the workload     20.19 mW
the specification's 4.8 mW for each of six SRAMs  28.80 mW
eight tile copies at 11.40 mW                     91.19 mW
================================================  ==========

Without the added 28.80 mW the cluster draws about 137.1 mW at 833 ps, of
which the clock network (tree buffers, clock gates and their copies) takes
1.66 mW in each tile and 8.84 mW in the top.
The static drop at the SRAM pins rests on the same sum, so it counts their
current twice too; the SRAM model is a typical view only, so its share is an
estimate.
The top's figure is that of a node on which the analysis hangs a tile's
current (``u_tile_s2`` on VDD, ``u_tile_n3`` on VSS).
The grid was sized for 3.6 W/mm² over a tile, and the tile draws 2.97 W/mm²
on the sustained workload.

Square derivative
-----------------

The square derivative is a second pair of hardened levels for a chip that
places sixteen clusters in a 4 by 4 array.
It has the same RTL, module names, ports, port budgets, resets, scan chains
and clocks as the released pair, and another outline.
Its sign-off configurations are ``force_tile_square`` and
``hambo_fpc_square``, and ``make PAIR=square handoff`` builds its views into
``build/handoff_square/`` with the same files and manifest as above.
Its views carry the module names ``force_tile`` and ``hambo_fpc``, so the
views of the two pairs must never be mixed in one design.

========  ====================  =============================================
level     outline (um)          pins
========  ====================  =============================================
top       275.886 x 257.040     M6, every second track (0.128 um), west and
                                east edges, grouped about the spine axis at
                                y = 128.52 um, in the same order as above
tile      39.528 x 102.330      M5, two tracks of every three (steps of 0.048
                                and 0.096 um), 424 pins on the south edge,
                                30.53 um centred
========  ====================  =============================================

.. image:: images/force_tile_square_routed.png
   :width: 160

The routed square tile (39.528 x 102.33 um), drawn from the layout built at
the commit of release 1.6, with its pins along the south edge.

The clusters should stand on a pitch of 280 um in both directions, a
multiple of the 40 um bump pitch, so that every cluster sees the bumps in
the same place.
The derivative's grid was drawn for a VDD bump 8 um west and 10 um south of
the die centre, at (129.943, 118.52) um, so VDD bumps sit at
(9.943 + 40i, 38.52 + 40j) and VSS bumps at (29.943 + 40i, 18.52 + 40j):
42 of each over the die.

The derivative's clocks arrive earlier than the released pair's, because
its trunk is shorter, so a chip tree balanced on one pair must be balanced
again for the other:

==============  ==========  ==========  ==========  ==============================
clock           SS          TT          FF          registers at SS, flat
==============  ==========  ==========  ==========  ==============================
``clk``         236.7 ps    189.4 ps    165.4 ps    218.0 to 266.7 ps (48.7 ps)
``ring_clk``    89.6 ps     69.8 ps     59.5 ps     228 registers of the ring
==============  ==========  ==========  ==========  ==============================

The figures are the clock budget's mean arrival at the top's registers at
each corner and the flat clock report's range over every register of the
cluster, on square tile route 1 and square top route 7 with sign-off's
parasitics.
The tiles' registers come at 248.4, 199.5 and 174.7 ps at SS, TT and FF,
each tile's tree takes 112.0 ps at SS from its pin, and the cluster's mean
is 244.8, 196.5 and 171.9 ps.
The SRAMs are clocked at 229.6 ps at SS and 133.9 ps at FF.

On the sustained workload at TT the square tile draws 11.57 mW and the
cluster 137.9 mW with the SRAMs counted once (sign-off's top figure is
166.74 mW, with the SRAMs counted twice as above).
Sign-off's static drop is 0.50% in the tile and, at the top, 1.17% on VDD
and 1.90% on VSS, within the shares of 1.0% and 2.0%.
Scan has the same 33 chains in the same order; the top's part of each
chain differs, and ``make PAIR=square scan-shift-top`` gives each chain's
length on the derivative's routed netlists.

Sign-off
--------

Both levels were signed off by the machine's sign-off command (``signoff
run``) on the layouts of tile route 15 and top route 40 at 833 ps, which
checks function, equivalence, crossings, timing in both modes at SS and FF
with extracted parasitics and 5% OCV, electrical limits, placement, routing,
the grid, power and static drop, DRC and LVS.
Both configurations pass, also under the release bars (run record "Release
1.7.1").
What sign-off left out:

* The DRC deck samples windows of the die: 36 of the tile's 48 and 145 of
  the top's 722, so windows outside those drawn were not checked.
* The kit has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, no device was extracted, and the tile was traced to its pins at the
  top without being checked inside.
* The SRAM has a typical timing view only, under a 10% derate at SS and FF;
  timing through it is an estimate.
* The kit has no antenna rules.
* Crossings are checked for structure, not for metastability, and the
  crossing sweeps of the top's testbench check the protocol's outcome.

The project's own checks (flat timing across both levels, flat clock skew,
scan shift through every chain, the latency of the routed top's workload, a
four-state run, the clock budget, the hold cell counts and the specification's
other targets) passed on the same layouts, with 2,055 hold cells at the top
and 2,314 at the square top against the own bound of 2,385.
