Hambo-FPC top floorplan
=======================

The top is a die of 370.116 x 188.730 um (69,852 um2, 1.96 to 1), within the
specification's 72,000 um2.
The six SRAMs stand in three columns at the west end, and the eight tiles in
two rows of four east of them, north and south of a spine that runs from the
SRAM zone to the east edge.
The top's floorplan sets the tile's outline: the tile takes the height that
the die leaves beside the spine and the width that its cells need at 58%.
Both flows read these numbers from one settings file
(flow/common/floorplan.tcl), and every size below follows from it, the SRAM
LEF, the site and the tile's synthesized cell area (2,312.1 um2 with every
flop counted at the size of its scan twin, as synthesized for 800 ps in
release 1.3; 2,268.2 um2 in release 1.1).

Zones
-----

==================  ==================  ==================  =========================================
zone                x (um)              y (um)              contents
==================  ==================  ==================  =========================================
target SRAMs        0 to 16.72          0 to 84 (MY),       ``u_target_buffer`` macros
                                        104.712 to 188.712
                                        (R180)
SRAM channel 0      16.72 to 34.992     full height         target buffer logic, hold buffers
source SRAMs 0      34.992 to 51.712    as above            list 0 even and odd
SRAM channel 1      51.712 to 69.984    full height         source buffer logic
source SRAMs 1      69.984 to 86.704    as above            list 1 even and odd
SRAM channel 2      86.704 to 104.976   full height         source transport, feeder
tile columns 0-3    104.976 + 64.800 k  0 to 74.25 (MX),    ``u_tile_s0..s3`` and ``u_tile_n0..n3``
                                        114.48 to 188.73
tile channels       10.098 wide         tile rows           wires and repeaters only
spine               104.976 to 354.078  74.25 to 114.48     tile port registers, column adders, tree
east zone           354.078 to 370.116  full height         accumulators, result registers
==================  ==================  ==================  =========================================

Sizes and margins
-----------------

We derive the outline in this order.

* Die height.
  An SRAM is 84 um tall (312 rows of 0.27 um), and the streams cross the SRAM
  zone on M6 between the two macros of a column in a gap of 75 rows
  (20.25 um), so the die is 2 x 312 + 75 = 699 rows, or 188.73 um.
* Spine height.
  The spine holds the tile port registers' partners, the column adders, the
  tree, the tag delay line and the transport registers.
  In the routed top of the previous floorplan (top route 4) the spine rows
  held 4,872 um2 of cells (30,132 cells, clock and hold buffers included),
  and the east zone 38 um2.
  The spine is 149 rows (40.23 um).
  The tap step keeps rows 0.54 um off each tile edge, which leaves 145 rows
  (39.15 um) over the 257.9 um from the SRAM zone to the east edge, or
  10,097 um2, about 48% full with that logic, under the top's placement
  density of 0.55.
  The row count is odd, so that the tiles' rows come out even.
* Tile outline.
  The tile is (699 - 149) / 2 = 275 rows tall (74.25 um).
  Four rows below the core keep the tile's M5 straps clear of its pin row and
  one row above it keeps the last rail inside, so the core has 270 rows
  (72.9 um, an even count for both orientations).
  At 58% the tile's 2,312.1 um2 of cells need 3,986.4 um2 of core, so the
  tile is 3,986.4 / 72.9 = 54.68 um wide, 54.702 um on the site grid
  (53.676 um in release 1.1, from 2,268.2 um2).
  Release 1.0's tile had 2,224.6 um2 of cells and was 52.65 um wide; the
  line buffer of release 1.1 added the rest.
  The 58% counts the synthesized cells with scan flops.
  The clock tree and repair add cells after that, so the routed tile is
  fuller (see the runs table).
  The tile flow computes this from the settings file and its own netlist, so
  its outline follows any change of spine or cell area without an edit.
* Tile pins.
  The tile has 424 signal pins on its spine edge.
  At every second M5 track (0.096 um) they take 40.70 um, centred with
  5.97 um to spare at each end.
  The previous pitch of three tracks (0.144 um, 61.06 um) would not fit.
* SRAM columns.
  Each column is 16.72 um wide with a channel of at least 18 um east of it,
  and every macro origin is snapped up to a 0.432 um grid, which meets both
  the site (0.054 um) and the M5 tracks (0.048 um).
  The channels come out at 18.272 um, which leaves 16.27 um of rows after the
  1 um row halo on each side, above the 14 um under which the tap step gives
  no taps.
* Tiles.
  The tile pitch is the tile width plus a 10 um channel, snapped up to the
  same grid, 64.800 um, so the channels are 10.098 um, within the 12 um
  limit.
  Soft placement blockages cover the channels, so global placement keeps out
  while repair buffers may still go in.
* East zone.
  16 um of rows over the full height east of the last tile column.
* Area.
  The die is 370.116 um wide, 69,852 um2, 2,148 um2 (3.0%) under the
  specification's 72,000 um2 and 1.96 times as wide as tall.
  The widest tile that would still fit is about 57.6 um, 2.9 um more than
  the tile needs.
  Both floorplan scripts stop with an error when the die would exceed the
  goal.

Orientation and pins
--------------------

The south SRAMs are placed MY and the north SRAMs R180, so the M4 pins of
every macro face the channel east of it, and the clock pin, which sits at
the macro's top corner, comes to the spine side in both rows (10.8 um from
the axis instead of 94 um for a north macro placed MY).
An R180 macro's pins sit 0.036 um off the M4 grid of its origin, which the
north origin (y = 104.712 um) makes up.
North tiles are placed R0 and south tiles MX, so the pin edge of every tile
faces the spine, and the tile's pin order (inputs west, terms east) holds in
both rows.
Macros are found by query: SRAMs by their master, and sorted into the target
and source buffers by instance name.

Ports are placed on M6 at every second track (0.128 um), grouped around the
spine axis (y = 94.365 um).

=====  ========================================================================
edge   groups, from the axis outwards
=====  ========================================================================
west   ``clk``, ``rst_n``, ``scan_en`` on the axis; ``tgt_*`` north, then
       ``ring_clk``, ``ring_rst_n``, ``ring_in_*``; ``src_*`` south, then
       ``scan_in``
east   ``res_valid`` and ``res_data`` centred on the axis; ``ring_out_*`` north;
       ``scan_out`` south
=====  ========================================================================

Track budgets
-------------

M5 and M7 run north to south and M4 and M6 west to east.

* Spine.
  40.23 um gives 838 M4 and 628 M6 tracks.
  The rails' via stacks up to the M5 straps put an M4 pad on every rail under
  every strap, which takes about two M4 tracks a rail, about 300 in all, and
  leaves about 540.
  The spine's ten M8 straps (0.5 um, at 2, 6, 10, 14 and 18 um each side of
  the axis) take about 8.4 M6 tracks each at their via stacks, 84 in all,
  which leaves about 544.
  The busiest cut, between columns 2 and 3, carries about 720 bits, so the
  spine alone has about 1,084 tracks for them, 1.5 times as many.
* Over a tile row.
  74.25 um gives 1,160 M6 tracks, of which the 18 M8 straps (1.0 um) and
  their stacks take about 300, leaving about 860 a tile row, 1,720 over both,
  for buses that leave the spine.
* Tile pin edge.
  The tiles' pins sit at every second M5 track (0.096 um).
  The top's M5 straps in the spine (0.216 um, a VDD and VSS pair every
  5.4 um) each cover about six M5 tracks with their spacing, three pin
  places, so about 6 of the 56 pins in each 5.4 um jog before they drop into
  the spine.
  The tile's own M5 straps end 1.08 um short of its pin row.

Power grid
----------

==========  ========  ==============  =====================================================
layer       width     pitch (VDD)     use
==========  ========  ==============  =====================================================
M1, M2      0.018     0.54            followpins
M5          0.216     5.4             spine, channels, east zone; 4.32 over the SRAMs
M8          1.0       8.0             bands over each tile row, from 4 um off its pin edge
M8 spine    0.5       8.0             bands from 2 um off the spine axis
M9          2.0       8.0             VDD at x = 1.44 + 8k, VSS 4 um east of each
==========  ========  ==============  =====================================================

VDD and VSS alternate every 4 um on M8 and M9.
M5 joins M8 by via stacks wherever two straps of one net cross, with a cut
pitch of 0.078 um, and M8 joins M9 with a cut pitch of 0.114 um, to meet the
kit's cut spacing.
M6 and M7 carry only the landing pads of these stacks, so every M6 and M7
track between the M8 straps is free for signals.

Bumps.
VDD bumps are on a 40 um grid with one over the die centre, at
(21.44 + 40i, 14.365 + 40j), and VSS bumps are half a pitch off, at
(1.44 + 40i, 34.365 + 40j).
Each bump feeds the M9 straps of its net under its 16 um pad, and a bump
whose centre lies over the die counts even where its pad runs past the edge,
because the bump array continues over the neighbouring blocks.
That gives 45 VDD and 40 VSS bumps.
The placement of the cluster on the chip's bump grid must keep a VDD bump
over the die centre.
signoff/hambo_fpc_sources.toml lists the feed points, three along each strap
under each pad, and is rewritten from the floorplan by ``make sources-top``.

Via stacks over the tiles.
Every M8 band is counted from the tile row's pin edge, so every tile, R0 or
MX, sees the same 180 stacks in its own coordinates:

* VDD at y = 4, 12, ... 68 um (nine bands) on each of the tile's 10 VDD straps
* VSS at y = 8, 16, ... 72 um (nine bands) on each of its 10 VSS straps

The floorplan script checks that all eight tiles see the same set and writes
it to signoff/force_tile_sources.toml, for the tile's own drop analysis, in
which the tile's M5 straps carry the current between stacks 8 um apart.

Grid-only drop
--------------

Before placement we load the grid alone: every row is filled with decap
cells, and every instance, tiles and SRAMs included, draws 3.6 W/mm2 over
its area (237.9 mW in all on this die).
The grid is fed only at the bump pads, and the drop is read at every cell
pin.
The top's share of the 3% per rail is 2.0%, 14 mV at 0.7 V.

==========  =========  =========
pins        VDD        VSS
==========  =========  =========
cells       0.75%      0.84%
SRAMs       0.48%      0.57%
==========  =========  =========

The analysis hangs each tile's current on one node at the tile's centre and
reports 4.8% there.
That node is an artefact of the tile's model, not a point of the grid: the
current reaches the grid through all 180 stacks of each tile, and the
sign-off run on the routed top shows the same node as its worst (run record
"Outline, power, scan_en and hold cells").
We read the top's share at the tiles from the cells beside them.
The run record "Grid-only drop of the top" gives the sweep that chose the
strap sizes on the first die.

Scan chains
-----------

Each chain 4t+k runs from its scan input port straight into chain k of
tile t, as the RTL connects them, and from the tile's scan output through
the top's flops of its own group to its scan output port.
A group is the quarter of its side of the spine (split by x) that lies
nearest tile t, and within a group the flops are cut into four bands by y,
one a chain.
The tiles' scan outputs sit at their east corners and the scan output ports
on the east edge, so a chain enters its band at the east end, runs west
along one half of the band and back east along the other.
The tiles' scan pins thus keep the RTL's nets, and only the scan output
ports are driven by the stitching.

Once the clock tree stands, each chain's top flops are taken again in the
order of their clock arrival at SS, the latest leaf first and the flops of
one leaf in their U order.
Every scan path then runs into a flop that is clocked no later than the one
that launches it, which took the top's hold cells on scan paths from 7,341
to 652.
Inside the tile the chains are stitched clock gate by clock gate, so that a
scan path keeps the common clock path of one gated branch.

The scan ports are on the die's west and east edges, up to 300 um from the
tiles' scan inputs and from the chains' last flops.
Each of these wires gets a BUFx8 every 90 um on the straight line between
its ends, under ``dont_touch``, and so does a tile's scan output that lies
more than 90 um from its group.
The buffers that global placement put on these wires are taken out first.
Left to repair, such a wire got a small buffer every 30 to 47 um, more
stops than the floorplan check follows.
The repeaters are made in the database rather than by buffer insertion,
because the last flop's output also drives its functional loads, which must
not be moved behind them.
The last wire of each scan input is freed again before the clock tree's
repair, so that hold buffers can go in front of the tile.

Clock tree
----------

``clk`` enters on the west edge at the spine axis.
A feed buffer at the port takes it to two trunk drivers side by side on the
axis midway between the outer taps, one for each half of the trunk, so that
the trunk's wires to the SRAM zone and to the east zone are of one length
and each driver sees half the wire.
The feed buffer sits at the port because the port's own driver (a BUFx4 by
the specification's limits) spent 35 ps on the long wire to a feed buffer
halfway.
Along the trunk sit the taps and, beside each column's tap, a tile driver:

==============  ==================================  ===================================
branch          place                               sinks
==============  ==================================  ===================================
tap 0           middle of the SRAM zone, on feed    buffer logic of the SRAM channels
taps 1 to 4     centre of tile column 0 to 3        column logic
tile drivers    4 um east of taps 1 to 4            both tiles' clock pins
tap 5           middle of the east zone             accumulators, result registers
SRAM buffers    beside each SRAM's clock pin        one SRAM, through a stub on feed
==============  ==================================  ===================================

Every other sink goes first to the tap nearest it along the spine.
A sink that stands between two taps then takes the other one where more of
its zero-logic transfers, in and out, go to registers on that tap than on
its own, so that a gate beside the midpoint does not land on one tap while
the registers that it feeds land on the other.
Sinks whose registers take an input port keep their tap.
The trunk's nets run on M6 and M7 at twice the spacing.
The kit's width table on those layers has no double width (0.032 um, then
0.16 um), and the router tapers any wider rule to the least width, so the
rule keeps the spacing alone.
The feed, the drivers and the taps are under ``dont_touch``.

Before the tree is built, every clock gate is copied for each group of
nearby registers of at most 9 fF of pins and estimated wire, within 24 um
(18 fF within 30 um in the tile), at the group's centre and on the gate's
own enable and test enable, so that a gate drives its registers with no
tree below it.
At 9 fF a copy's delay depends less on its load, so the registers of a
light copy do not come far before those of a full copy of another gate
beside them.
Each copy is the smallest SLVT gate, ICGx2 to ICGx5, that drives its group
with 45 ps of slew at SS.
The tree builder then runs on the tap nets and on ``ring_clk`` alone, with
SLVT buffers, and the gates are leaves of those trees.
The builder starts each tree with a buffer that drives only the next level.
That buffer is taken out, and the tap drives the level itself.
Where a group of registers that no gate drives comes more than 12 ps before
the registers' mean, it gets an LVT leaf buffer of its own, sized by load,
about as slow as a gate copy.
The tile's tree is built the same way from its clock pin, and its free
registers are handled the same way after the tree.

The placement estimate prices the trunk's long wires far above their
extraction, so the branches are balanced on the routed wires in the ECO
stage.
The latest tile pair sets the aim.
Each tile driver, tap and SRAM that comes early gets copies of its own cell
or delay cells until it comes within 8 ps of its aim (5 ps for an SRAM).
A cell goes in only where it brings the branch nearer the middle of that
window, and the last cell of a tile driver or tap takes the size, BUFx10 to
BUFx24, that lands the branch nearest it.
A column's tap is aimed 15 ps before the aim, so that its term registers do
not come after the tiles that feed them, the SRAM zone's tap 15 ps before
it, for the hold of the stream inputs, and each SRAM 40 ps before it, for
the hold of its own inputs.
Gates are not delayed one by one, because a delay cell in front of a gate
adds a level to its registers' clock and moves the hold of its enable.

``ring_clk`` drives a tree of its own over the ring zone.
The ring's registers, its reset synchronizer and both crossings are held to
a zone of 40 x 12 um on the spine axis at the west end of the spine, next to
the ring ports and 14 um clear of the first column's pin rows.

The clock gates' test enables are on ``scan_en``, which repair gives a
buffer tree.
The shift mode times it against the 10 ns shift clock with 40% of the period
for the port, and the flow repairs that mode beside the functional one from
the clock tree on.

Routing
-------

Signals and clocks route on M2 to M7, and M8 and M9 carry only the grid.
The global route of the repaired placement (top route 7) uses 9.9% of the
tracks and leaves no overflow.
M4 is the fullest layer.
Its tightest gcell (111% of what detailed routing can fill) lies at
x = 299 um on the pin edge of tile s3, where the tile's pins at every second
M5 track meet the column's spine registers, and 0.1% of the die is above
100%.
The spine centre, where the column adders meet the tree, is not where the
route is tightest.
Detailed routing leaves no marker.

Derivative: the square cluster
------------------------------

A second chip places sixteen clusters in a 4 by 4 array on a square die, so
its cluster must be about as tall as wide: width over height between 0.9
and 1.1, within the same 72,000 um2.
The derivative (levels ``force_tile_square`` and ``hambo_fpc_square``) keeps
the RTL, the period, the layers, the tile utilization of 58% and the
west-to-east data flow, and changes only the floorplan.
Its numbers are in flow/square/, which replaces the settings above for
``make PAIR=square`` (or ``make square-TARGET``); the scripts are the same.

=================  ========================  ======================  ==========================================
zone               x (um)                    y (um)                  contents
=================  ========================  ======================  ==========================================
west channel       0 to 18.144               full height             ports' buffers, clock feed, even banks' logic
west SRAMs         18.144 to 34.864          173.016 to 257.016      target even, list 0 even, list 1 even
                                             (MX),
                                             86.64 to 170.64 (R0),
                                             0 to 84 (R0)
east SRAMs         36.288 to 53.008          as above (R180, MY,     target odd, list 0 odd, list 1 odd
                                             MY)
east channel       53.008 to 71.280          full height             odd banks' logic, source transport, feeder
tile columns 0-3   71.280 + 49.680 k         0 to 102.33 (MX),       ``u_tile_s0..s3`` and ``u_tile_n0..n3``
                                             154.71 to 257.04 (R0)
tile channels      10.152 wide               tile rows               wires and repeaters only
spine              71.280 to 259.848         102.33 to 154.71        tile port registers, column adders, tree
east zone          259.848 to 275.886        full height             accumulators, result registers
=================  ========================  ======================  ==========================================

We derive the outline in this order.

* Die height.
  Two columns of three SRAMs give 3 x 312 rows, and 8 rows between the
  macros of a column hold their halos, so the die is
  3 x 312 + 2 x 8 = 952 rows, or 257.04 um.
  A macro is 84 um tall, 0.24 um less than its rows, and a macro turned MX
  or R180 has its origin snapped for its pins' M4 grid, so the gaps come
  out at 2.64 um (south) and 2.376 um (north).
  The rows stop 1.35 um from each macro in the derivative, so the gaps hold
  no rows (see the review, row M4).
  No stream gap is needed: the macros block M1 to M4 only, so the streams
  and the trunk cross them on M6 and M7.
* Spine height.
  The same top logic now runs over a shorter spine.
  In the released top (top route 38) the spine and east zone held 4,298 um2
  of cells and the SRAM channels 1,877 um2.
  The spine is 194 rows (52.38 um).
  Over the 204.6 um from the SRAM zone to the east edge it offers
  10,717 um2, against 10,666 um2 in the released top, so the fill stays
  near 41%.
  The row count is even, so that the tiles' rows come out odd and their
  cores even.
* Tile outline.
  The tile is (952 - 194) / 2 = 379 rows tall (102.33 um), with the same four
  pin rows and one north row, so its core has 374 rows (100.98 um).
  At 58% the tile's 2,312.1 um2 of cells need 3,986.4 um2 of core, so the
  tile is 3,986.4 / 100.98 = 39.48 um wide, 39.528 um on the site grid.
  The tile is 2.59 times as tall as wide, against 0.74 in the released pair.
* Tile pins.
  The 424 signal pins at every second M5 track would take 40.70 um, more
  than the 35.53 um that the edge leaves inside 2 um at each corner.
  They take two tracks of every three instead (steps of 0.048 and 0.096 um
  in turn, 0.072 um on average), 30.53 um centred with 4.50 um to spare at
  each end.
  Every pin keeps an empty track on one side, so the tile's router and the
  top's can leave each pin on its own track or drop to M4 beside it.
* SRAM zone.
  The west column faces the west edge (R0, MX), where an 18.144 um channel
  takes the ports' buffers, the clock feed and the pins of the even banks.
  The east column faces an 18.272 um channel beside the tiles (MY, R180).
  The two columns stand back to back 1.424 um apart, inside their 1 um row
  halos, so no rows are left between them.
  Each channel keeps more than 14 um of rows after its halos, so the tap
  step gives taps there.
  Each list buffer has one macro in each column, so each channel serves one
  bank of every buffer.
  The zone is 71.28 um wide, 33.7 um less than the released three columns.
* Tiles and channels.
  The tile pitch is 39.528 + 10 um snapped up to 0.432 um, 49.680 um, so the
  channels are 10.152 um, within the 12 um limit.
* East zone.
  16 um as before.
* Area.
  The die is 71.28 + 3 x 49.68 + 39.528 + 16 = 275.886 um wide (on the site
  grid) and 257.04 um tall: 70,914 um2, 1,086 um2 (1.5%) under the
  specification's 72,000 um2, and 1.073 times as wide as tall.

The room comes from the zone and the tiles.
Three macros a column save an SRAM column and its channel (33.70 um) of width, and the
tiles lose width in the proportion that they gain height, while the spine
keeps its area on a shorter run.
A first estimate of about 280 um at 10 um channels sat on the edge of the
area budget because it took the tile at 41 um; at 58% it comes out at
39.53 um.
Area binds before aspect: a tile up to 40.50 um wide (2.5% more cell
area) still fits 72,000 um2, where the aspect limit of 1.1 would allow a die
of 282.7 um.
With more area, the tile channels can narrow from 10.15 um before anything
else.

Ports, clock and streams.
The ports are placed as in the released top, grouped about the spine axis
(y = 128.52 um) on both edges, which is the west channel on the west edge.
``clk`` enters there, the feed buffer stands 3 um in, and the SRAM zone's
tap stands in the west channel (0.125 of the zone's width, x = 8.9 um) on
the feed, beside the stream inputs whose hold it serves.
The east channel's registers hang on column 0's tap, 36 um west of it, and
come up to 25 ps before that tap's mean, so the column taps are aimed 10 ps
before the aim instead of 15 ps, which keeps the flat cluster's skew at
49.0 ps (square top route 5).
The trunk drivers stand midway between the outer taps (x = 138.4 um), so
the feed's wire crosses both SRAM columns on M6 and M7 and runs 135 um to
them, against 204 um in the released top.
The tiles' clock pins sit in the middle of their spine edges, as before,
and each tile's far corner is 122 um of Manhattan wire from it, 1.2 times
the released tile's 102 um, so the tile's own tree is a little longer.
Both streams enter in the west channel and write the even banks there
directly; the odd banks' write data and every read of the west column cross
the west column on M6 and M7 to the east channel and the spine.
The outer macros' read pins lie up to 128 um from the spine axis (94 um in
the released top).

Track budgets.
The spine's 52.38 um gives 1,091 M4 and 818 M6 tracks.
The rails' via pads take about 390 M4 tracks and the spine's twelve M8
straps (at 2 to 22 um each side of the axis) about 100 M6 tracks, which
leaves about 700 M4 and 720 M6 tracks.
The routed top (top route 1 of the derivative) carries 1,040 nets across
its busiest cut, 1,009 of them inside the spine, so the spine's free tracks
are about 1.4 times the nets there.
The released top carries 972 nets at its busiest cut by the same count,
where the notes above estimate 720 bits.
Over a tile row, 102.33 um gives 1,599 M6 tracks, of which the 25 M8 straps
and their stacks take about 420.

Power grid.
The straps and pitches are those of the released top.
The M8 bands count from each tile row's pin edge as before and now run to
100 um, 13 VDD and 12 VSS straps a row, and every tile sees the same 200 via
stacks (8 VDD and 8 VSS M5 straps), each strap fed every 8 um as in the
released tile, so the tile's own drop does not grow with its height.
With a VDD bump over the die centre, the 40 um bump grid gives 49 VDD and
only 36 VSS bumps over this die, with no VSS column within 38 um of the west
or east edge, and sign-off's drop analysis read 2.09% on VSS at the tiles'
nodes (square top route 2).
The derivative's bumps therefore sit 8 um west and 10 um south of that
place (``bump_offset``), which gives 42 of each and reads 1.17% on VDD and
1.90% on VSS.
The 8 um shift is the M9 pitch, so the M9 straps stay where they were.

Scan chains are stitched by the same rules: the top's groups follow the
tile columns, and the repeaters on the scan port wires follow the shorter
distances.
