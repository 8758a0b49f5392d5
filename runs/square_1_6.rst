Square derivative
=================

The square derivative (``force_tile_square`` and ``hambo_fpc_square``) is
release 1.5's cluster on a die about as tall as wide, for a chip that
places sixteen clusters in a 4 by 4 array.
RTL, function, period (833 ps), port budgets, latency, layers, threshold
voltage rules, tile utilization (58%) and limits are those of release 1.5.
The outline is derived in the top floorplan notes (Derivative: the square
cluster), and the review of that section is in the design review (Square
derivative, rows M1 to M13).
The released pair was rebuilt beside it from the same scripts, and its DEF
files stayed byte for byte those of release 1.5 (tile ce93542a..., top
710edbe9...).

Outline
-------

Two columns of three SRAMs set the die at 952 rows (257.04 um).
A 194-row spine (52.38 um) keeps the released top logic near 41% of its
rows, which leaves each tile 379 rows (102.33 um), and the tile's 2,312.1
um2 of cells at 58% make it 39.528 um wide.
Its 424 pins take two M5 tracks of every three along that edge (30.53 um),
since every second track would need 40.70 um.
With 10.152 um channels, an SRAM zone of 71.28 um (a channel on the west
edge, the two columns back to back, a channel beside the tiles) and the
16 um east zone, the die is 275.886 x 257.04 um, 70,914 um2 and 1.073 to 1.
The room comes from the SRAM zone, which is 33.70 um narrower than the
released three columns, and from the tiles, which lose width as they gain
height.

Runs
----

Square tile route 1 is the only tile layout.
It was laid out from the derivative's settings with the released tile's
scripts and margins, and passed every sign-off check in its whole run but
the record, for which ``runs/signoff.csv`` had no row yet: +32.7 ps of
setup at SS, +12.5 ps of hold at FF, 11.57 mW, 0.50% drop.

Square top route 1 took the released top's settings on the new floorplan.
Sign-off's partial run read +27.3 ps of setup at SS and +3.8 ps of hold at
FF for the top alone, and the flat cluster +17.4 ps, below the +30 ps aim:

::

  Startpoint: tgt_data[112] (input port clocked by clk)
  Endpoint: u_target_buffer.ready_q$_DFF_P_
                        263.2  263.2   clock network delay (propagated)
                        400.0  663.2 ^ input external delay
                               976.4   data arrival time
                        206.7 1039.7   clock network delay (propagated)
                                17.4   slack (MET)

The input budget counts from the mean arrival of the cluster's registers
(263.2 ps with the late derate), which the tiles' later registers move
about 10 ps past the top's own, while the capture register stands on the
SRAM zone's early tap.
The review found the grid's fault in this layout (M4): with rows in the
2.4 to 2.6 um gaps between stacked SRAMs, the grid stage put a 0.5 um M8
strap into each gap, 0.74 um from the tile rows' VSS bands, and the two
spacing markers lasted to the final layout.

Square top route 2 stops the rows 1.35 um from each SRAM, so the gaps hold
no rows and no strap, and repairs at 40 ps of setup margin (and returns
SLVT cells to LVT at 40 ps), because the flat cluster reads the stream
inputs about 10 ps worse than the top alone.
Only 29 endpoints of route 1 stood under 40 ps at the top alone (counted in
the flow's ECO database).
Flat setup went to +32.2 ps and flat hold at FF to +4.4 ps, the top's SLVT
share to 5.5% and its hold cells from 2,133 to 1,817.
Its whole sign-off run failed three checks:

::

  FAIL  ir           1 of 2 items passed, 1255 s
          fail drop/VSS: 2.0946 % (at most 2), 14.7 mV at u_tile_n3 (240.078, 206.28)
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL hambo_fpc_square (not signed off): 27 passed; failed: ir, levels, record

and the own clock report failed on the cluster's skew:

::

  FAIL clock clk      cluster     37274 registers  insertion  208.3 to  258.5 ps  skew  50.2 ps (at most 50.0)

``levels`` read the released tile's run, because the top's tile macro named
no report; it now names the square tile's.
The drop is that of the node on which the analysis hangs each tile's
current, 13.7 to 14.7 mV on VSS at all eight tiles against 6.8 to 6.9 mV on
VDD.
With a VDD bump over the die centre, 49 VDD and 36 VSS bumps fall on this
die, and no VSS column lies within 38 um of the west or east edge.
We ran sign-off's drop check alone on route 2's layout with the feed points
of two other bump offsets, moving the bumps by multiples of the 8 um M9
pitch in x so that the straps stay where they are:

=========================  =========  =========  ===========  ===========
VDD bump from the centre   VDD bumps  VSS bumps  VDD drop     VSS drop
=========================  =========  =========  ===========  ===========
0, 0 um (route 2)          49         36         below 2%     2.09%
-8, 0 um                   49         42         1.00%        2.05%
-8, -10 um                 42         42         1.17%        1.90%
=========================  =========  =========  ===========  ===========

The derivative takes the last.

Square top route 3 moved the bumps and aimed the SRAM zone's tap 8 ps
before the aim instead of 15 ps.
The early registers (208.3 ps) did not move: they stand in the east SRAM
channel on column 0's tap, 36 um west of it, and the tree builder, bound at
30 ps, left them 25 ps before that tap's mean.
The zone's registers came later instead, and the skew rose to 51.9 ps.

Square top route 4 keeps the zone's lead of 15 ps and bounds the builder at
20 ps for every tap's tree.
Its whole sign-off run passed every check but ``levels`` and ``record``,
which read the square tile's working run (its record row was not yet
written) and the missing rows: +38.7 ps of setup at SS, +3.2 ps of hold at
FF, 1.17% and 1.90% of drop.
Flat, the cluster read +31.1 ps and +3.2 ps, the cluster's skew 44.6 ps and
the tile's tree 111.9 ps, but the top's hold cells rose from 1,817 to
2,520, over the own check's bound of 2,385:

::

  hold cells hambo_fpc.odb: 2520, input port registers 844, delay lines 0, scan 242, block pins 0, other 1434
    no logic, gated to gated           927
  FAIL hold cells 2520, more than 2385

Most of the rise is between the source transport's first two stages, whose
registers the tighter trees no longer clock apart.

Square top route 5 bounds the builder at 30 ps again, as in routes 2 and 3,
and aims the column taps 10 ps before the aim instead of 15 ps.
Column 0's east channel registers then come 3.7 ps later (212.0 ps), the
flat cluster's skew is 49.0 ps, within 1.0 ps of the bound, and the top's
hold cells are 1,834.
Its figures come from sign-off's checks that give the record (design,
bench, size, placement, routing, power, slack, electrical, exceptions, sdc,
constrained and ir) and the own checks on that run.
Square tile route 1 and square top route 5 are the derivative of release
1.6.

===================  ===========  ===========  ===========  =====================
square top route     1            2            4            5
===================  ===========  ===========  ===========  =====================
change               first        rows off     tap trees    column taps 10 ps
                                  gaps, 40 ps  at 20 ps     early, trees at 30 ps
                                  margin
top alone, SS / FF   +27.3/+3.8   +44.1/+4.5   +38.7/+3.2   +44.2/+4.5
flat, SS / FF        +17.4/+3.9   +32.2/+4.4   +31.1/+3.2   +32.2/+4.4
cluster skew flat    42.8 ps      50.2 ps      44.6 ps      49.0 ps
top hold cells       2,133        1,817        2,520        1,834
drop VDD / VSS       not run      ok / 2.09%   1.17/1.90%   1.17/1.90%
grid markers         2            0            0            0
===================  ===========  ===========  ===========  =====================

Route 3 is left out of the table: its layout was that of route 2 with the
bumps moved and the zone tap's lead at 8 ps, and it read a skew of 51.9 ps.
The top alone figures are sign-off's partial slack runs for routes 1 and 2,
the whole run for route 4 and the record's run for route 5; route 2's drop
on VDD passed in its whole run.

Release 1.5 and the derivative
------------------------------

Release 1.5 is tile route 15 and top route 38 (its clean clone's whole
runs and own checks), the derivative square tile route 1 and square top
route 5 (the working build's whole tile run, the top's run of the record's
checks, and the own checks on both).
Setup is at SS and hold at FF, both with sign-off's parasitics.

=================================  =======================  =======================
figure                             release 1.5              derivative
=================================  =======================  =======================
die                                370.116 x 188.730 um     275.886 x 257.040 um
die area, width over height        69,852 um², 1.96         70,914 um², 1.07
tile                               54.702 x 74.250 um       39.528 x 102.330 um
tile utilization, routed           62.6%                    63.0%
top cell area without macros       6,177 um²                6,138 um²
wire length, tile / top            62,592 / 439,667 um      66,089 / 426,219 um
global route usage, tile / top     23.8% / 9.6%             25.1% / 9.0%
global route overflow              0 / 0                    0 / 0
setup, tile / top / flat           +33.2 / +35.4 / +21.0    +32.7 / +44.2 / +32.2
hold, tile / top / flat            +12.1 / +5.7 / +5.7      +12.5 / +4.5 / +4.4
tile tree, cluster mean at SS      109.1 / 266.8 ps         112.0 / 243.4 ps
skew, tile / cluster flat          13.2 / 44.7 ps           13.9 / 49.0 ps
hold cells, tile / top             648 / 2,175              637 / 1,834
static drop, tile / top            0.49% / 1.27%            0.50% / 1.90% (VSS)
SLVT share, tile / top             5.8% / 4.9%              6.4% / 5.5%
=================================  =======================  =======================

Power by class at TT on the sustained workload (``make power-classes``,
``make PAIR=square power-classes``), in mW:

=====================  ========  ==========  ========  ==========
class                  tile      tile        top own   top own
                       1.5       derivative  1.5       derivative
=====================  ========  ==========  ========  ==========
clock gates            1.103     1.145       2.970     2.957
clock tree buffers     0.560     0.632       4.192     4.869
register clock pins    2.992     2.991       6.437     6.435
data cells             6.685     6.750       10.226    9.888
hold cells             0.058     0.051       0.160     0.081
total                  11.398    11.568      23.984    24.230
=====================  ========  ==========  ========  ==========

With the SRAMs once (20.19 mW in release 1.5, 20.37 mW here) the cluster
draws 137.1 mW against 135.4 mW, 1.3% more, so the aim of at most release
1.5's figure is missed.
Eight tiles take 1.37 mW of it: the taller tile's tree and its gate copies
take 0.11 mW more and its data wires 0.07 mW, with 5.6% more wire.
The top's tree buffers take 0.68 mW more, most of it in the balance cells
of the ECO stage, because every branch of the shorter trunk comes earlier
against the latest tile pair and is delayed to it, while its data cells
take 0.34 mW less.
No change was tried for this power, so the miss stands at its first figure.

What failed or was not checked
------------------------------

* The cluster's power aim is missed by 1.7 mW, as above.
* The cluster's skew keeps 1.0 ps to its bound of 50 ps.
* The grid stage's markers are counted by hand on the DEF, and the
  floorplan check does not look for them.
* The top's chains are uneven (about 450 top flops north of the axis and
  250 south) and were not rebalanced.
* The derivative ran no trial of its own for the pin plan: two tracks of
  every three routed clean at both levels on the first layout, and no other
  plan was laid out.
