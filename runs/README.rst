Runs
====

==================  ===============  ========  =======  =======  =========  =====  ============
run                 stage reached    WNS (ps)  TNS      hold     overflow   DRC    area (um2)
==================  ===============  ========  =======  =======  =========  =====  ============
top grid sweep      grid only        n/a       n/a      n/a      n/a        n/a    die 78,510
top place 1         detail place     +101.6    0        not run  0.0996     n/a    5,596 cells
top place 2         detail place     +47.1     0        not run  0.0994     n/a    5,497 cells
flat routed 1       routed, flat     +30.8     0        +6.5     n/a        n/a    n/a
flat routed 2       routed, flat     +36.9     0        +7.5     n/a        n/a    n/a
flat routed 3       routed, flat     +32.0     0        +6.1     n/a        n/a    n/a
flat routed 4       routed, flat     +46.9     0        +8.6     n/a        n/a    n/a
tile route 1        GDS, sign-off    +48.8     0        +6.3     0          0      2,466
tile route 2        GDS, sign-off    +32.1     0        +10.2    0          0      2,537
tile route 3        GDS, sign-off    +47.1     0        +11.3    0          0      2,553
top route 1         GDS, sign-off    +36.7     0        +6.2     0          166    7,764
top route 2         GDS, sign-off    +124.2    0        +7.6     3 tracks   0      7,323
top route 3         GDS, sign-off    +122.5    0        +8.6     3 tracks   0      7,314
top route 4         GDS, sign-off    +111.6    0        +8.6     0          0      7,362
clean make signoff  both, sign-off   +111.6    0        +8.6     0          0      7,362
tile route 4        GDS, flow        +33.8     0        +12.1    0          0      2,509
tile route 5        GDS, flow        +34.1     0        +12.0    0          0      2,442
tile route 6        GDS, sign-off    +58.1     0        +11.7    0          0      2,410
top route 5         GDS, flow        +99.6     0        +10.0    0          0      7,437
top route 6         GDS, sign-off    +125.1    0        +6.6     0          0      7,063
top route 7         GDS, sign-off    +122.2    0        +9.1     0          0      6,745
release 1.0         both, release    +122.2    0        +9.1     0          0      6,745
release 1.0.1       both, release    +122.2    0        +9.1     0          0      6,745
tile route 7        GDS, partial     +58.2     0        +11.7    0          n/a    n/a
top route 8         GDS, partial     +132.4    0        +9.8     0          n/a    n/a
top route 9         GDS, partial     +102.4    0        +8.3     0          n/a    6,049
tile route 8        GDS, sign-off    +34.5     0        +12.4    2 tracks   0      2,415
top route 10        GDS, sign-off    +88.8     0        +8.5     3 tracks   0      6,132
top route 11        GDS, sign-off    +130.6    0        +8.8     9 tracks   0      6,008
release 1.1         both, release    +130.6    0        +8.8     9 tracks   0      6,008
tile ECO 1          ECO, sign-off    +34.5     0        +12.4    n/a        0      2,415
top ECO 1           ECO, open        +130.6    0        +8.8     n/a        0      6,008
release 1.2         four, release    +130.6    0        +8.8     n/a        0      6,008
release 1.2.1       four, release    +130.6    0        +8.8     n/a        0      6,008
tile route 9        GDS, flow        +24.7     0        +12.9    n/a        n/a    2,486
tile route 10       GDS, sign-off    +68.4     0        +12.0    n/a        0      2,492
top route 12        GDS, flow        -43.3     -86.5    +10.4    n/a        n/a    n/a
top route 13        GDS, flow        +10.5     0        +6.9     n/a        n/a    n/a
top route 14        GDS, flow        -3.7      -7.2     -1.2     n/a        n/a    n/a
top route 15        GDS, flow        -15.8     -31.5    +6.8     n/a        n/a    n/a
top route 16        GDS, flow        +18.3     0        +6.9     n/a        n/a    n/a
top route 17        GDS, flow        +11.8     0        +6.8     n/a        n/a    n/a
top route 19        GDS, flow        +22.0     0        +3.5     n/a        n/a    n/a
top route 20        GDS, flow        +62.4     0        +4.9     n/a        n/a    n/a
top route 21        GDS, sign-off    +40.3     0        +3.3     n/a        0      6,168
top route 22        GDS, flow        +35.7     0        +6.7     n/a        n/a    n/a
top route 23        GDS, flow        +35.9     0        +6.8     n/a        n/a    n/a
top route 24        GDS, flow        +45.1     0        +6.2     n/a        n/a    n/a
top route 25        GDS, partial     +40.1     0        +6.6     n/a        n/a    n/a
top route 26        GDS, partial     +44.3     0        +6.5     n/a        n/a    n/a
top route 27        GDS, partial     +44.3     0        +6.5     n/a        n/a    6,233
release 1.3         both, release    +44.3     0        +6.5     n/a        0      6,233
tile route 11       GDS, flow        +62.0     0        +13.0    n/a        n/a    n/a
tile route 12       GDS, flow        +62.6     0        +12.9    n/a        n/a    n/a
tile route 13       GDS, flow        +63.6     0        +13.0    n/a        n/a    n/a
tile route 14       GDS, sign-off    +67.5     0        +12.9    n/a        0      2,514
top route 28        GDS, flow        +24.4     0        +7.4     n/a        n/a    n/a
top route 29        GDS, flow        +34.2     0        +7.0     n/a        n/a    n/a
top route 30        GDS, flow        +46.5     0        +6.2     n/a        n/a    n/a
top route 31        GDS, flow        +52.4     0        +6.0     n/a        n/a    n/a
top route 31a       GDS, flow        +30.7     0        +6.0     n/a        n/a    n/a
top route 32        stopped          n/a       n/a      n/a      n/a        n/a    n/a
top route 33        GDS, flow        +58.7     0        +3.6     n/a        n/a    n/a
top route 34        GDS, flow        +72.1     0        +1.7     n/a        n/a    n/a
top route 35        GDS, flow        +28.2     0        +5.4     n/a        n/a    n/a
top route 36        GDS, flow        +46.3     0        +5.1     n/a        n/a    n/a
top route 37        GDS, sign-off    +43.0     0        +4.8     n/a        0      6,304
release 1.4         both, release    +43.0     0        +4.8     n/a        0      6,304
tile trials a-j     GDS, flow        +28.1     0        +12.3    n/a        n/a    n/a
top trials g-m      GDS, flow        +24.2     0        +4.4     n/a        n/a    n/a
tile route 15       GDS, sign-off    +33.2     0        +12.1    n/a        0      2,474
top route 38        GDS, sign-off    +35.4     0        +5.7     n/a        0      6,177
release 1.5         both, release    +35.4     0        +5.7     n/a        0      6,177
sq. tile route 1    GDS, sign-off    +32.7     0        +12.5    0          0      2,488
sq. top route 1     GDS, partial     +27.3     0        +3.8     0          2      n/a
sq. top route 2     GDS, sign-off    +44.1     0        +4.5     0          0      n/a
sq. top route 3     GDS, partial     +43.2     0        +6.4     0          n/a    n/a
sq. top route 4     GDS, sign-off    +38.7     0        +3.2     0          0      6,182
sq. top route 5     GDS, partial     +44.2     0        +4.5     0          n/a    6,138
release 1.6         four, release    +44.2     0        +4.5     0          0      6,138
top route 39        GDS, sign-off    +36.1     0        +5.5     0          0      6,231
top trial n         GDS, flow        +10.7     0        +6.9     n/a        n/a    n/a
sq. top route 6     GDS, sign-off    +44.3     0        +4.3     0          0      6,172
sq. top trial a     GDS, flow        +40.7     0        +4.6     n/a        n/a    n/a
release 1.7         four, release    +36.1     0        +5.5     0          0      6,231
top trial o         ECO, flow        +14.4     0        +4.7     n/a        n/a    n/a
top trial p         ECO, flow        +21.1     0        -2.2     n/a        n/a    n/a
top trial q         ECO, flow        +18.2     0        +5.9     n/a        n/a    n/a
top trial r         ECO, flow        +22.9     0        +5.1     n/a        n/a    n/a
top trial s         ECO, flow        +28.1     0        +4.8     n/a        n/a    n/a
top trial t         ECO, flow        +22.3     0        +4.6     n/a        n/a    n/a
sq. top trial o     ECO, flow        +39.4     0        +1.6     n/a        n/a    n/a
sq. top trial p     ECO, flow        n/a       n/a      n/a      n/a        n/a    n/a
sq. top trial q     ECO, flow        +39.7     0        +4.1     n/a        n/a    n/a
sq. top trial r     ECO, flow        +39.9     0        +1.8     n/a        n/a    n/a
sq. top trial t     ECO, flow        +38.4     0        -0.2     n/a        n/a    n/a
top route 40        GDS, sign-off    +34.9     0        +4.4     0          0      6,279
sq. top route 7     GDS, sign-off    +44.5     0        +4.0     0          0      6,244
release 1.7.1       four, release    +34.9     0        +4.4     0          0      6,279
==================  ===============  ========  =======  =======  =========  =====  ============

WNS is that of ``clk`` at SS with ideal clocks.
Top place 1 and 2 ran with a stand-in timing view of the tile, so their
slack is an estimate, and top place 1 also had a -7,373 ps path from
``ring_rst_n`` to the ring outputs under the constraints of that day.
Flat routed 1 to 4 are both routed levels timed as one design with
extracted parasitics, hold at FF; their record is own_checks.rst.
Tile routes 1 to 3 give sign-off's slack on extracted wires, setup at SS and
hold at FF, with the global route's overflow in tracks and the router's
markers.
Their records are tile_route.rst and tile_signoff.rst.
Top routes 1 to 4 give the top's sign-off slack alike, with the tiles by
their Liberty, DRC as the deck's markers in the sampled windows, and the
cells' area without the macros.
Top route 4 and flat routed 4 are the layout whose scan chains pass the
tile first.
Their records are top_route.rst and top_signoff.rst.
The records are grid_drop.rst and top_place.rst.
Tile routes 4 to 6 and top routes 5 to 7 closed the outline, the modes, the
power on the sustained workload and the hold cells; tile routes 4 and 5 and
top route 5 ran on the old floorplan, and their flow figures (setup at SS and
hold at FF on extracted wires, the top's area as the flow's design area less
the macros) stand where no sign-off ran.
Tile route 6 with top route 7 is the released layout.
Their record is outline_closure.rst, and the clean rebuild of release 1.0,
whose DEF files equal theirs byte for byte, is in release_1_0.rst (the top's
figures shown, the tile's equal to tile route 6), and the rebuild of release
1.0.1 on a machine with no folder made by hand is in release_1_0_1.rst.
The choice of V is in first_synthesis.rst, and the clean rebuild of both
levels with ``make signoff`` (the top's figures shown, the tile's equal to
tile route 3) is in release_signoff.rst.
Tile route 7 and top route 8 take the tile's minimum input delays from the
routed cluster, and their record is port_hold.rst.
Top route 9 keeps the top's repairs to the Liberty and SDC limits, with 56%
fewer buffers and inverters of its own; sign-off ran its slack, electrical,
structure, equivalence, clock, placement, routing, power and drop checks
only, and its record is "Top repair buffers".
Tile route 8 and top routes 10 and 11 carry the power-recovery RTL, the
repair limits, the derived tile input delays and the scan chains taken by
clock arrival at both levels.
Top route 10 had been placed on the previous tile's timing, and its figures
are withdrawn; tile route 8 and top route 11 are the layouts of release 1.1,
and their record is power_recovery.rst.
The clean rebuild of release 1.1, whose DEF files equal theirs byte for
byte, is in release_1_1.rst.
The gap between the flow's 177 ps and sign-off's 437 ps of slew at a hold
delay cell on SRAM write data, first seen on top route 10, is traced on the
layout of top route 11 in sram_slew_gap.rst, which changed no layout.
The coincident-source vectors of release 1.2, with their bench, coverage and
mutant runs, are in the run record "Coincident sources in release 1.2".
Tile ECO 1 is the ECO of release 1.2 on tile route 8, and top ECO 1 the top
of top route 11 with eight copies of it, whose frozen check sign-off could
not run on an unchanged top; their record is "ECO of release 1.2", and the
global route is incremental, so no overflow figure is given.
Release 1.2 is the clean rebuild of release 1.1 and the ECO, whose record is
release_1_2.rst; the top's ECO configuration fails the release bars on its
open frozen check.
Release 1.2.1 is the same build with the top's ECO configuration freed of
that frozen table and two more top cases; all four configurations pass,
also under the release bars, and its record is release_1_2_1.rst, with the
cases in cases_1_2_1.rst.
The speed grade study timed tile ECO 1, top route 11 and the flat cluster at
909, 833 and 800 ps without changing them, and its record is
speed_study.rst.
Tile routes 9 and 10 and top routes 12 to 27 are the layouts of the 1.2 GHz
grade, ``clk`` at 833 ps, and their record is "Closure at 833 ps".
Rows marked "flow" give the layout tool's figures at the ECO stage; top
route 21's come from its whole sign-off run (which failed only the record,
the drop on stale feed points and the tile's verdict), tile route 10's from
the tile's whole run, and top routes 25 to 27's from runs of sign-off's
slack check alone.
The global route's overflow of these runs was not recorded.
Release 1.3 is the clean rebuild of tile route 10 and top route 27, whose
record is release_1_3.rst.
The formal comparisons and the surviving mutants' proofs were run again on
release 1.3's RTL, and their record is "Formal runs on release 1.3's RTL".
Tile routes 11 to 14 and top routes 28 to 37 rebuild the clock of both
levels at 833 ps, and their record is "Clock distribution and hold at
833 ps".
Their "flow" rows give the layout tool's figures at the ECO stage, and tile
route 14's and top route 37's rows come from their whole sign-off runs.
Top route 32 was stopped in its ECO stage, and three runs between top routes
34 and 35 stopped at once on a script fault and are not in the table.
Release 1.4 is the clean rebuild of tile route 14 and top route 37, whose
record is release_1_4.rst.
The tile trials a to j and the top trials g to m rebuild the clock gates'
copies for power at 833 ps, and their record is "Clock power at 833 ps"
(power_1_5.rst), with each trial's figures.
Their rows give the lowest of the layout tool's figures at the ECO stage
over the trials (the highest were +69.8 and +13.0 ps in the tile, where trial
b kept release 1.4's 50 ps margin, and +29.3 and +6.6 ps at the top).
Trial m went to sign-off as tile route 15 and top route 38, whose rows come
from their whole sign-off runs.
Release 1.5 is the clean rebuild of tile route 15 and top route 38, whose
record is release_1_5.rst.
The square derivative's rows (sq.) are those of its tile and top, setup at
SS and hold at FF for the level alone from sign-off's whole runs, or from
its partial slack runs where the stage column says partial.
Square top route 1's two markers are the grid's M8 spacing faults that the
flow's DRC report kept to the final layout.
Release 1.6 is the clean rebuild of release 1.5's pair and of square tile
route 1 and square top route 5, and its row gives the derivative's top.
Their records are square_1_6.rst and release_1_6.rst.
Top route 39 and square top route 6 are both tops on the mended
configuration path, with the tiles of release 1.6, and their rows come from
the whole sign-off runs of release 1.7's clean clone.
Top trial n and square top trial a kept the source path's clock gates off
the SRAM zone's tap, in the working build, and were not taken; their rows
give the layout tool's figures at the ECO stage.
Release 1.7 is the clean rebuild of all four levels, on a new machine, and
its row gives the 2:1 top.
Their records are config_1_7.rst and release_1_7.rst.
Top trials o to t and their square tops (sq.) lay both tops out again from
release 1.7's placement with new rules for the clock tree stage, for the own
bound on hold cells, in the working build.
Their rows give the layout tool's figures at the ECO stage; square top
trial p's were not read before its database was replaced.
Top route 40 and square top route 7 are trial t with hold repaired again on
the routed repair, and their rows come from the whole sign-off runs of
release 1.7.1's clean clone.
Release 1.7.1 is that clean rebuild, and its row gives the 2:1 top.
Their records are hold_cells_1_7_1.rst and release_1_7_1.rst.
