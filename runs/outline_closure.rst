Outline, power, scan_en and hold cells
======================================

The layouts of tile route 3 and top route 4 were signed off, but the top was
411.6 x 188.7 um (77,679 um²) against the specification's 72,000 um², the
tile's power came from a short bench run, ``scan_en`` was timed nowhere for
setup, and the tile carried 2,983 hold buffers (17% of its cells).
The runs below closed these one at a time.
All ran at 4 threads, flow figures are the flow's own on extracted wires at
the ECO stage, and the flow from synthesis to GDS takes about five minutes
for both levels.

Modes and hold cells on the old floorplan
-----------------------------------------

Tile route 4 dropped the flow-only mode.
The shift mode no longer holds ``scan_en`` by case analysis and gives it 40%
of the 10 ns period, and the stages from the clock tree on read both modes
as scenes (SS, FF, SS_shift, FF_shift), so repair sees ``scan_en`` and the
shift paths as sign-off does.
The top's setup false path from ``scan_en`` is gone.
Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which stay
barred for every other step.

The delay cells changed the count little, because most hold cells padded
paths that needed only a few picoseconds.
Before repair at the clock tree, the tile's scan inputs had this hold slack
at FF (margin 12 ps)::

    si bin 0: 400      si bin 5: 918      si bin 10: 977     si bin 15: 644

A scan path ran between neighbouring flops of different gated branches,
whose clocks share only the trunk, so the OCV derate on the rest of the two
branches took most of the flop's 21 ps of natural slack.
Tile route 5 stitches the tile's chains clock gate by clock gate (each gate's
flops swept by location, the gates in the order the sweep meets them), so a
scan path keeps its common clock path.

====================  ==============  ==============  ==============
figure                tile route 3    tile route 4    tile route 5
====================  ==============  ==============  ==============
hold cells            2,983           2,896           1,487
on scan inputs        not counted     1,901           202
on data inputs        not counted     961             1,277
cell area             2,553 um²       2,509 um²       2,442 um²
setup WNS, SS         +47.1 ps        +33.8 ps        +34.1 ps
hold WNS, FF          +11.3 ps        +12.1 ps        +12.0 ps
====================  ==============  ==============  ==============

Tile route 3 is sign-off's figure, the others the flow's.
The hold cells on data inputs are the tile's delay lines (870, chiefly
``u_delta_delay`` and ``u_mass_delay``), whose stages are gated by their own
valid bits so that stage to stage is again a path between branches, and the
input port registers (345), whose port budget lets the data change at the
clock edge.
Each now takes one small delay cell, mostly HB1xp67, where it took BUFx2 or
BUFx4 before.
The RTL is frozen, so the delay lines keep their gates.

Top route 5 ran the same flow on the old floorplan: 11,604 hold cells against
11,665 buffers in top route 4, so the top's scan paths needed more than the
tile's fix (see top route 7).

Floorplan from the top
----------------------

Tile route 6 and top route 6 are the first on the floorplan that the top
sets (Hambo-FPC top floorplan, Sizes and margins): a 149-row spine, tiles of
275 rows at the width that 58% gives, 52.65 um, and the tile's 424 pins at
every second M5 track.
Before implementing it, one reviewer who had no part in it worked the
derivation's cases, and its findings F1 to F8 are in the design review
table.
Three changed the floorplan: the spine grew from the first 133 rows to 149
(F5), the north SRAMs are turned R180 (F4), and the tile's M5 straps are
0.216 um (F3).

=====================  =====================  =====================
figure                 route 3 / route 4      route 6
=====================  =====================  =====================
top die                411.588 x 188.730 um   362.880 x 188.730 um
die area               77,679 um²             68,486 um²
spine                  67.77 um               40.23 um
tile                   65.070 x 60.750 um     52.650 x 74.250 um
tile pins              0.144 um               0.096 um
tile hold cells        2,983                  1,480
tile setup WNS, SS     +47.1 ps (sign-off)    +58.1 ps (sign-off)
tile hold WNS, FF      +11.3 ps (sign-off)    +11.7 ps (sign-off)
top setup WNS, SS      +111.6 ps (sign-off)   +124.6 ps (flow)
top hold WNS, FF       +8.6 ps (sign-off)     +10.0 ps (flow)
top global route       0 overflow             0 overflow, 9.1% used
=====================  =====================  =====================

We judged the new floorplan at placement before routing it: with ideal
clocks the placed tile had +44.8 ps at SS and the placed top +96.8 ps against
the new tile's slow Liberty, both with no failing endpoint.
The top's global route leaves no overflow.
Its tightest gcell (107% of what detailed routing can fill) lies on the
spine axis beside column 3, and detailed routing leaves no marker.

Power and drop on the sustained workload
----------------------------------------

The tile's new ``test=workload`` run holds each source for ten cycles against
a group of ten targets, back to back, as tile n0 sees the top's workload, and
both benches print the window from the first pass to the last result, which
sign-off's power check takes.

===================  ======================  ======================
figure               tile                    top
===================  ======================  ======================
power before         1.23 mW (test=basic)    63.0 mW (tiles at 1.23)
power now            11.25 mW                154 mW (tiles at 11.25)
power density        2.88 W/mm²              2.25 W/mm²
static drop          0.42% (limit 1.0%)      1.35% (limit 2.0%)
===================  ======================  ======================

Both densities lie under the 3.6 W/mm² that the grid was sized for.
The top's figure of 1.35% is that of the node on which the analysis hangs
each tile's current, at the tile's centre on M1: the eight worst nodes of
``ir/VDD.voltage.csv`` are the eight tiles (9.43 mV for ``u_tile_s2``).
Elsewhere the worst node is an SRAM pin (3.82 mV, 0.55%) and the worst cell
beside the tile rows drops 2.92 mV (0.42%).
The tile's current does reach the grid through all 90 VDD via stacks over
it (16.2 mA in all over ``u_tile_s2`` in ``ir/VDD.current.csv``), but from
1.3 uA to 1.1 mA a stack, because the model feeds it from one node.
The tile's own run measures the drop along its straps from those stacks
(0.42%), so the two levels together stay under 3% on either reading, and no
row was opened for the model.
The first tile sign-off of route 6 failed ``ir`` because the committed feed
points were still those of the old tile (a point at x = 54.492 um lay on no
wire), and ``make check-sources`` now fails on such a copy.
The grid-only run on the new die, at 3.6 W/mm² over every instance, reads
0.75% (VDD) and 0.84% (VSS) at the cells and 0.48% and 0.57% at the SRAMs;
the analysis again hangs each tile's current on one node (4.8%), which is
its model of the tile and not a point of the grid.

Top scan order
--------------

Top route 5 and 6 kept about 10,800 hold cells, 7,341 of them on the top's
scan paths.
The top's flops are placed and stitched before the clock tree, which then
spreads them over 47 ps at SS, so a scan path between two neighbours often
ran into a flop clocked later than its launch.
Top route 7 takes each segment of top flops behind a tile again once the tree
stands, latest leaf first and the flops of one leaf in their old order, so
that every scan path runs into a flop clocked no later.
The segment keeps its head, its tail and its flops, and repair's buffers on
the old scan paths are bypassed and dropped (24).

====================  ==============  ==============
figure, flow          top route 6     top route 7
====================  ==============  ==============
hold cells            10,835          4,130
on scan inputs        7,341           652
on data inputs        2,604           2,525
on other pins         890             953
setup WNS, SS         +124.6 ps       +124.2 ps
hold WNS, FF          +10.0 ps        +10.0 ps
====================  ==============  ==============

The scan paths are longer wires now, which costs nothing at the 10 ns shift
period, and the scan shift check walks the chains again from the netlist.

Final layouts
-------------

Tile route 6 and top route 7 were built from an empty build folder in a fresh
clone and signed off there, one whole run after the other at eight cores,
with ``--record`` writing their figures into ``runs/signoff.csv``::

  SIGNOFF PASS force_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
  PASS  drc          3 of 3 items passed, 1196 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS hambo_fpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  own checks: 8 passed, 0 failed

``lock`` is not applicable in a clone without the locked copies beside it,
and ``record`` is not compared in a run that writes it.
The top's first whole run on the new floorplan (top route 6) had failed
``crossings``: with ``scan_en`` free in the shift mode each raw reset reaches
its synchronizer's first stage through the scan mux, and the two crossings
are now listed for that mode.

======================  ==============================  =============================
figure                  tile route 6                    top route 7
======================  ==============================  =============================
setup WNS, SS           +58.1 ps                        +122.2 ps
hold WNS, FF            +11.7 ps                        +9.1 ps
setup WNS, shift, SS    +5,560 ps                       +553.7 ps
placed cells            15,990                          39,753
cell area               2,410 um² (63.4% routed)        6,745 um²
power, TT               11.25 mW                        153.6 mW
static drop             0.42%                           1.35% (tile node)
clock skew              14.0 ps                         46.6 ps, port skew 29.7 ps
DRC windows             36 of 48, 0 markers             141 of 703, 0 markers
======================  ==============================  =============================

Worst paths:

* Tile setup at SS, +58.1 ps: ``root_square_mantissa_s18[4]`` to
  ``weight_low_s19[16]``, the inverse square root's Newton step.
* Tile hold at FF, +11.7 ps: ``force_low_s21[44]`` to ``force_low_s21[43]``.
* Top setup at SS, +122.2 ps: ``rst_n`` to ``tgt_ready``, the raw reset that
  holds the ready outputs low, bounded to one period with the output budget.
* Top hold at FF, +9.1 ps: ``u_target_broadcast.g_shadow[6].word_q[15]`` to
  ``u_target_broadcast.bus_x[15]``.

Flat timing across both levels, every tile copy with the tile's parasitics:

* setup at SS, +58.0 ps: ``u_tile_s3/root_square_mantissa_s18[4]`` to
  ``u_tile_s3/weight_low_s19[16]``, the tile's own worst path, launched at
  356.9 ps of clock network delay::

    356.9  u_tile_s3/root_square_mantissa_s18[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    467.3  u_tile_s3/root_square_mantissa_s18[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    1229.4 data arrival time, 1287.3 data required time, 58.0 slack (MET)

* hold at FF, +9.2 ps: ``u_target_broadcast.g_shadow[6].word_q[15]`` to
  ``u_target_broadcast.bus_x[15]``, as at the top alone.
* flat clock skew 46.6 ps over 37,133 registers (at most 60), 14.0 ps inside
  every tile copy (at most 30).

Not run: the DRC windows that the deck did not draw, and an LVS with device
extraction, which the kit cannot do.
