Hambo-FPC implementation plan
=============================

Hambo-FPC is the pairwise gravity force cluster of the N-body accelerator.
It runs a list of sources against a group of V resident targets and sums, for
every target, the acceleration and potential that the sources exert on it.
Eight identical force tiles compute one interaction each per cycle.
The top level holds the list buffers, the feeder that deals sources to the
tiles, the reduction tree and the accumulators.
We build it on ASAP7 at 1.2 GHz (``clk`` at 833 ps) as a two-level
hierarchy: one hardened ``force_tile``, placed eight times, and the top
``hambo_fpc``.

The ports, the register ring, the pass schedule and the reset behaviour are
defined in the Hambo-FPC interface specification.
This document gives the arithmetic, the pipeline, the floorplan, the clocks,
power and test.

Arithmetic
----------

Physics
~~~~~~~

For a target at position t and a source j at position s_j with mass m_j, the
cluster computes, with the softening length ε set over the ring,

* acceleration a = Σ m_j (s_j − t) / (r² + ε²)^(3/2)
* potential φ = − Σ m_j / (r² + ε²)^(1/2)

with r² the squared distance between s_j and t.
The sums run over the sources that are not at the target's own position, so
a list that holds the target's own particle needs no correction by the host.
Positions are integers in coordinate units.
Every step below is defined bit for bit, and the reference model (model/)
follows it exactly.
Accumulation is in integers, so results do not depend on the order of the
sources.

Float format
~~~~~~~~~~~~

The mass and the softening arrive as a 20-bit float:

===========  =========================================
bits         field
===========  =========================================
19           sign
18:11        biased exponent e (bias 127)
10:0         stored significand f
===========  =========================================

The value is (−1)^sign · 2^(e−127) · (1 + f/2048).
A biased exponent of 0 means zero, whatever the sign and significand.
There are no infinities, NaNs or subnormals.

Inside the tile a float is held as a zero flag, a sign, a 12-bit significand
M (2048 ≤ M ≤ 4095, hidden one included) and an unbiased exponent E in 11-bit
two's complement, with value (−1)^sign · M · 2^(E−11).
The input ranges bound every intermediate exponent to −460 ≤ E ≤ 470, so the
11-bit exponent never overflows and no intermediate is flushed.

Rounding
~~~~~~~~

RNE12(X) rounds a positive integer X of bit length b to 12 significant bits.
For b ≤ 12 it is exact (M = X · 2^(12−b)).
For b > 12 the low b−12 bits are dropped and the kept value is rounded to
nearest, ties to even.
If rounding carries to 4096, M becomes 2048 and the exponent grows by one.
All rounding in the tile is RNE12, except where a step says it truncates.

Steps of one interaction
~~~~~~~~~~~~~~~~~~~~~~~~

1. Differences.
   dx = s.x − t.x, and likewise dy and dz, as exact 33-bit two's-complement
   values.
   Coordinates do not wrap, so a source and a target at opposite ends of the
   32-bit range give a 33-bit difference.

2. Conversion to float.
   A zero difference is the zero float.
   Otherwise the sign is that of the difference, b is the bit length of its
   magnitude (1 to 33), M = RNE12 of the magnitude and E = b − 1, plus one if rounding
   carried.

3. Float product FMUL(a, b), used by every multiply below.
   If either operand is zero the product is zero.
   Otherwise P = Ma · Mb (24 bits), the sign is the exclusive OR of the signs,
   M = RNE12(P) and E = Ea + Eb + (1 if P ≥ 2^23 else 0), plus one if rounding
   carried.

4. Squares: qx = FMUL(dx, dx), qy and qz alike.

5. Softened sum S = qx + qy + qz + ε².
   ε² is the SOFTENING register, converted from the 20-bit format with
   E = e − 127.
   Its sign bit is ignored, because the register holds a square.
   If qx, qy and qz are all zero, S is zero whatever ε² holds, so a source at
   the target's own position contributes nothing.
   Otherwise Emax is the largest exponent of the non-zero terms, and each
   non-zero term is aligned with four guard bits and truncated:
   A_i = floor(M_i · 2^4 / 2^(Emax − E_i)), which is zero for a shift of 16 or
   more.
   The sum T = Σ A_i has at most 18 bits and at least 16.
   M = RNE12(T) and E = Emax + (bit length of T − 16), plus one if rounding
   carried.

6. Inverse square root y = 1/√S, by a seed table and one Newton step.
   If S is zero, the interaction's four terms are zero.
   Let p = E mod 2 (0 or 1).
   The table is indexed by {p, M[10:5]} (128 entries).
   Entry (p, j) holds Y0 = round(4096 / √u_mid), with
   u_mid = (1 + (j + 0.5)/64) · 2^p, rounded to nearest (no entry is a tie).
   Then, in integers:

   * Q = Y0²
   * R = M · Q
   * Tn = floor(R / 2^(19 − p))
   * H = 3 · 2^16 − Tn
   * Y1 = Y0 · H

   y is then M_y = RNE12(Y1), with E_y = (bit length of Y1) − 30 − (E − p)/2,
   plus one if rounding carried, and a positive sign.
   The table generator is model/seed_table.py, and the RTL's table is written
   by it.

7. Products, three levels deep:

   * y2 = FMUL(y, y) and my = FMUL(m, y), where m is the source mass
   * w = FMUL(my, y2)
   * fx = FMUL(w, dx), fy = FMUL(w, dy), fz = FMUL(w, dz), and the potential
     term u = my with its sign inverted (zero stays zero)

8. Conversion to 40-bit fixed point.
   The accelerations use the signed 8-bit scale SCALE.ACC and the potential
   uses SCALE.POT.
   For a float with exponent E and scale c, let k = E − 11 + c.
   The magnitude is M · 2^k rounded to an integer, to nearest with ties to
   even, and saturated to 2^39 − 1.
   The sign is then applied, so the term lies in [−(2^39 − 1), 2^39 − 1].
   A zero float gives 0.

A tile whose interaction is not valid (no source in its slot, or an empty
target slot) outputs zeros.

Release 1.1 took S as zero only when all four terms were zero.
With a non-zero softening, a source at the target's own position then gave
zero accelerations and the potential term −m/ε, which the host had to
subtract from every potential whose list held the target's own particle.
Release 1.2 changes only this case, as an ECO on release 1.1's layouts
(runs/, ECO of release 1.2).

Accumulation
~~~~~~~~~~~~

Each target has four accumulators of 49 bits, one guard bit above the 48 of
the result.
The eight tiles' terms are summed by the adder tree, and each cycle's sum is
added into the accumulators of the target that was broadcast.
The first round of a pass loads instead of adding.
A list of at most 512 sources sums to at most 512 · (2^39 − 1) < 2^48 in
magnitude, so the 49-bit sum is exact.
At the end of the pass each sum is saturated to the 48-bit range
[−2^47, 2^47 − 1]; a saturated component sets its sticky overflow flag, which
the ring reads in STATUS.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which the first source read of a pass's final round is
presented to the source SRAMs.
The first result of that pass is on the east port, with ``res_valid`` high, in
cycle 40 (``PASS_LATENCY``), on every pass and for every V.

=========================================================  ==================
step                                                        cycle
=========================================================  ==================
reads of the final round, two sources a cycle              0 to 3
SRAM output captured                                       2 to 5
two transport stages along the spine                       3 to 7
last pair in the columns' next-source registers            8
target 0 in the broadcast bus register                     8
round starts, target 0 and the new sources at tile ports   9
tile pipeline, 24 stages                                   9 to 33
terms registered on the top side of the tile ports         34
column adder (north and south tile of a column)            35
tree level two (columns 0+1 and 2+3)                       36
tree level three, beside the accumulators                  37
accumulator sum register                                   38
result register with saturation                            39
east output register, ``res_valid`` high                   40
=========================================================  ==================

The bound is 48 cycles, so 8 cycles are left for stages that closure may add.
Any stage added later is entered in this table and in ``PASS_LATENCY``.
The 1.2 GHz grade adds no stage.
The tile latency stays 24 cycles and the pass latency 40, which is 33.3 ns at
833 ps, and the shorter period is met by synthesizing the same stages for
speed (see Timing).

Tile pipeline
~~~~~~~~~~~~~

The tile latency is 24 cycles: the operands on the tile's input ports in
cycle c give terms on its output ports in cycle c + 24.
Every port of the tile is registered inside it, and the top registers the
other side.
Stage n is the n-th register of the tile with the logic in front of it, so
the operands of cycle c are held in the stage-n register in cycle c + n.

======  ==========================================================
stage   work
======  ==========================================================
1       input registers (source held, target every cycle)
2       differences, as sign and magnitude
3       leading one and normalization of each difference
4       rounding of the differences to floats
5–6     squares (partial products, then sum and RNE12)
7       squares aligned to the largest of them
8       softening aligned to the squares (SOFTENING is read here)
9       sum of the four aligned terms and its normalization
10      rounding of the sum and the seed table
11–12   seed square Q
13–14   R = M · Q, then Tn and H
15–16   Y1 = Y0 · H, then rounding to y
17–18   y² and m · y
19–20   w
21–22   fx, fy and fz, with the potential term carried beside them
23      scaled shift to the 40-bit grid and the rounding and
        saturation decisions (SCALE is read here)
24      rounding increment, sign and the output registers
======  ==========================================================

Every float product takes two stages.
The first forms two partial products, one for each half of the second
significand, and the second adds them and rounds.
The softening register loads when the strobe is in stage 6 and is read by
stage 8 alone.
The scale registers load when the strobe is in stage 21 and are read by
stage 23 alone.
An interaction ahead of the strobe has then passed the reading stage before
the register changes.

Clock gating follows the valid bit that travels with each stage's data.
The valid bits themselves are never gated.

The mass leaves stage 1 and the deltas leave stage 5, and both are read again
15 cycles later, at stages 16 and 20.
Carrying them through 15 stages each would clock 1,155 flops every cycle of a
sustained pass, although the mass changes only once in V cycles.
They share instead one circular buffer of 14 entries of 77 bits.
A one-hot pointer moves by one entry every cycle, valid or not, so the delay
is fixed in cycles.
The entry under the pointer is written when stage 1 or stage 5 holds a valid
interaction, and is read through a masked AND-OR in the cycle that overwrites
it, 14 cycles after its write.
Stages 16 and 20 register the read value on their own valid bits as before,
so 77 entry flops and the two output registers are clocked in a cycle
instead of every stage.
The sharing holds only while both spans are equal, and elaboration stops if
they differ.

Configuration at pass boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first target of a pass carries a pass-start strobe into the tiles.
Each configuration register in the tile loads from the tile's configuration
ports when the strobe reaches the stage that uses it, so a pass never mixes
two configurations.
The top keeps its configuration ports stable from the strobe's entry until it
has passed the last configuration stage.
When a new configuration has arrived from the ring, the feeder holds the next
pass back until the strobe of the pass before it has passed the last stage
that loads the configuration (S_(P−1) + 23), changes the staged values, and
then starts it.

Size and the choice of V
------------------------

V sizes the accumulators, the target shadow and broadcast registers and the
flag delay line, and leaves the tile unchanged.
The first synthesis gave about 14,000 cells for the tile and 23,400 for the
top at V = 8, so eight tiles and the top come to about 135,000 cells, well
below the 220,000 of the estimate.
The tile is smaller than planned because its multiplies are 12 by 12 bits and
its flops carry only what later stages read.
We set V to the largest legal value, 10, which comes nearest the estimate.
The figures and the choice are recorded in the runs table (runs/).

Floorplan
---------

The die is 370.1 x 188.7 um (69,852 um2), within the specification's
72,000 um2.
The six SRAMs stand in three columns at the west end, targets in the west
column and sources next to the tiles, each macro turned so that its pins
face an 18.3 um channel east of it and its clock pin faces the spine.
The eight tiles sit in two rows of four on the north and south edges, with
10.4 um channels between them that hold only wires and repeaters.
North tiles are placed R0 and south tiles MX, so every tile's pin edge faces
the spine between the rows.
The spine holds the transport registers, the tile port registers and column
adders of each column, the tree, and, in a 16 um east zone, the accumulators
and the result registers.
The SRAMs and the stream gap between them set the die height.
The top's floorplan then sets the tile's outline: the spine is sized for the
top's logic (40.2 um), and the tile takes the height beside it and the width
that its cells need at 58%.
The derivation of every size, the track budgets and the grid are in the top
floorplan notes (Hambo-FPC top floorplan, Sizes and margins).

The tile is 74.25 um tall and, at 58% utilization, 53.676 um wide at 1000 ps.
Synthesized for speed, the tile has about 2% more cell area than at 1000 ps
(Speed grade study, Synthesis at the new periods).
The tile flow sizes the outline from that area at 58%, so at the 1.2 GHz
grade the tile is 54.702 um wide and the die 370.116 x 188.730 um
(69,852 um², 1.96 to 1), with 10.1 um channels between the tiles.
Its 424 signal pins sit on its south edge on M5 at every second track
(0.096 um), inputs to the west and terms to the east, in the order of the
spine.

Square derivative
~~~~~~~~~~~~~~~~~

A derivative for a chip that tiles sixteen clusters in a 4 by 4 array needs
a cluster about as tall as wide (0.9 to 1.1) within the same 72,000 um2.
It keeps the RTL, the period, the port budgets, the latency, the layers, the
threshold voltage rules, the tile utilization of 58% and the west-to-east
data flow, and is built as its own pair of levels, ``force_tile_square``
and ``hambo_fpc_square``, from the same scripts with its own settings.
The six SRAMs stand as two columns of three, back to back, with a channel
on the west edge and one beside the tiles, which sets the die height at
257.04 um.
The spine is 52.38 um tall for the same top logic, and the tiles become
39.528 x 102.33 um, with their 424 pins at two M5 tracks of every three
on a 39.5 um spine edge.
The die is 275.886 x 257.04 um (70,914 um2, 1.07 to 1).
The derivation is in the top floorplan notes (Derivative: the square
cluster).
The released 2:1 pair stays as it is.

Its hazards come from the shape:

* The tile is 2.6 times as tall as wide, and its far corner is 1.2 times as
  far from its clock pin and its pins as before, so its tree and internal
  wires grow.
* The spine is shorter, so the trunk and the feeder's fan-out shorten while
  the spine's fill stays near 41%.
* The SRAM columns are three macros deep, so the read paths of the outer
  macros lengthen.

We hold it to release 1.5's clock figures: a tile tree of at most 120 ps
and a cluster mean of at most 270 ps at SS, skew of at most 20 ps in a tile
and 50 ps across the cluster flat, and IR drop within the locked shares.

Clocks
------

``clk`` enters on the west edge at the spine's axis.
A feed buffer at the port drives the trunk, which runs east along the spine
on M6 with M7 branches from two drivers in its middle, one for each half.
At each tile column a tap feeds the spine's local tree and a tile driver
beside it feeds both tiles' clock pins, and a tile's registers then come
with the spine's because the tile's own tree is longer than the top's below
a tap.
The SRAM zone's tap and the six SRAM clock buffers hang on the feed, so that
they can be clocked ahead of the rest.
Every clock gate is copied for each group of nearby registers of at most
18 fF of estimated load within 30 um in the tile, and 9 fF within 24 um at
the top, and placed among them, so a gate drives its registers with no tree
below it.
Each copy is the smallest SLVT gate that drives its group with 45 ps of slew
at SS, and the trees are built of SLVT buffers on the ungated nets alone.
The branches are balanced on the routed wires, and the SRAMs come 40 ps and
the SRAM zone 15 ps before the other registers, for the hold of their inputs.
The skew targets at SS are 30 ps inside a tile and 60 ps across the cluster,
measured flat, with an aim of 10 ps of margin to each.
The floorplan notes (Clock tree) give the tree's rules, and the insertion
budget below its levels.

``ring_clk`` drives a small tree in the spine's west part.
Configuration moves from ``ring_clk`` to ``clk``, and status back, by a
four-phase handshake whose request and acknowledge each pass a two-flop
synchronizer.
The sender holds the data word stable while its request is high, so the
receiver's capture needs no synchronizer of its own.
The ring segment marks each configuration word with two flags: a written
flag for a SOFTENING or SCALE write and an answer flag for a fetch, both
since the word before.
After ``rst_n`` the compute side applies only an answer that it captures
after the status crossing has had a word carrying the fetch acknowledged.
Any word that the ring side took before that acknowledge raised its request
at least one ``ring_clk`` cycle earlier and is captured first, so a word that
was held when the reset ended, or that the ring side took before its own
reset acted, is dropped.
Once loaded, only a word with the written flag changes the configuration.
Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
functional ``clk`` period, 833 ps, in both modes.
The bound and its reason in each direction are given in the constraints notes
(Constraints, Exceptions).

Clock gates have their test enable on ``scan_en``.
They gate each tile stage by its valid bit and each entry of the tile's line
buffer by its pointer, and the top's accumulator banks, target shadow and
broadcast registers, source registers, the columns' configuration port
registers and the entries of the flag delay line.

Three structures of the top clock only what changes.
The broadcast set loads from the shadow once a pass and no longer rotates.
Only its 10 valid bits rotate, and the slot index, which counts the slots
since the copy, selects the word for the bus.
The flag delay line keeps its control bits as a shift register with reset,
and holds its 22 data bits in a circular buffer of 28 entries ahead of its
last stage, in the same way as the tile's line buffer.
The columns' configuration port registers load only in the cycle after the
staged configuration moves, which gives the same values as loading it every
cycle.
A one-hot pointer may be left with no bit or several bits set by a scan load,
and only a reset makes its delay right again, like the rest of the datapath
state.

Insertion budget
~~~~~~~~~~~~~~~~

The budget is the mean arrival at SS from the ``clk`` port, as the midpoint
of the early and late arrival, level by level (``make clock-budget``).
The aims are at most 120 ps for the tile's tree from its pin and at most
260 ps for the cluster's mean register arrival.

The top's registers:

=========================  ==========  ==========  ==========  =====================================
level                      release     release     release     how
                           1.3         1.4         1.5
=========================  ==========  ==========  ==========  =====================================
feed                       69.5 ps     30.4 ps     30.5 ps     buffer at the port
trunk, to the taps         90.7 ps     94.2 ps     97.3 ps     two drivers, one for each half
tap trees                  84.0 ps     56.6 ps     55.7 ps     SLVT, no single-load root
gates                      23.2 ps     28.4 ps     29.9 ps     copies by load
gate trees                 61.6 ps     0           0           none, the gates drive the registers
balance and delay cells    2.0 ps      44.8 ps     41.2 ps     taps aimed on the routed wires
wires to the pins          1.9 ps      0.6 ps      0.9 ps
mean                       333.1 ps    255.0 ps    255.5 ps
=========================  ==========  ==========  ==========  =====================================

The tiles' registers:

=========================  ==========  ==========  ==========  =====================================
level                      release     release     release     how
                           1.3         1.4         1.5
=========================  ==========  ==========  ==========  =====================================
feed                       69.5 ps     30.4 ps     30.5 ps     buffer at the port
trunk, to the tile pins    113.8 ps    131.9 ps    132.1 ps    tile drivers, aimed on the routed wires
tile tree                  158.9 ps    105.6 ps    109.1 ps    aim 120 ps
mean                       342.2 ps    267.9 ps    271.7 ps
=========================  ==========  ==========  ==========  =====================================

The cluster's mean, over 37,274 registers, went from 339.5 ps to 264.0 ps
in release 1.4 and is 266.8 ps in release 1.5, against an aim of 260 ps and
a bound of 270 ps.

The release 1.3 column is sign-off's pair of release 1.3, the release 1.4
column the released pair (run record "Clock distribution and hold at
833 ps"), and the release 1.5 column tile route 15 and top route 38 (run
record "Clock power at 833 ps").
The larger copies of release 1.5 take 3.5 ps more in the tile's tree, and its
fewer gate pins let the top's balance cells give some of it back.
The tile's registers are 70% of the cluster's, so the cluster's mean follows
the tile's path: feed, trunk, tile driver and the tile's own tree.
The balance cells bring the earlier branches to the latest tile pair, which
the trunk's wire makes some 20 ps later than the nearest, and keep the
cluster's skew at 42.1 ps.
The cluster's mean misses its aim by 6.8 ps in release 1.5.

Resets
------

Both resets pass a two-flop synchronizer of plain flops in their own domain,
because the kit's scan flops have no asynchronous reset.
Only control state is reset: valid bits, counters, pointers, flags, handshake
state and the ring.
The behaviour of each reset and its minimum length are in the interface
specification.

The path from each reset port to the first stage of its synchronizer is
bounded to one functional ``clk`` period, 833 ps, in both modes, so the
deasserting edge is taken within the cycle in which it arrives and the counts
of cycles in the interface specification hold at the new period.
Those counts do not change, so every length in ``clk`` cycles is shorter in
time by the ratio of the periods:

===============================================  ==============  =======  =======
figure                                           cycles          1000 ps  833 ps
===============================================  ==============  =======  =======
``rst_n`` low, at least                          16 ``clk``      16 ns    13.3 ns
ready outputs high after ``rst_n`` rises, at     8 ``clk``       8 ns     6.7 ns
most
tile ``rst_n`` low, at least                     4 ``clk``       4 ns     3.3 ns
``ring_rst_n`` low, at least                     4 ``ring_clk``  80 ns    80 ns
===============================================  ==============  =======  =======

The raw ``rst_n`` also holds the ready outputs low through a gate, and that
path is bounded to one functional period with the 400 ps output budget inside
it.
Its figures are in the constraints notes (Constraints, Exceptions).

Power
-----

The tile has M1 and M2 followpins and M5 straps, which are also its power
pins, and nothing above M5.
The top adds M5 straps in the spine and the SRAM channels and M8 and M9
straps used only for power, joined to the tiles' M5 straps by via stacks at
fixed positions.
The static IR drop is shared as 1.0% for the tile and 2.0% for the top, and
both are measured on the sustained workload, the tile on a run of its own that
holds each source for V cycles against its group.
The tile's own analysis takes its supply only at the via-stack positions, so
the drop along its M5 straps between stacks is counted in the tile's share.
The strap sizes come from a drop run of the grid alone at 3.6 W/mm², which is
recorded in the floorplan notes.

The static drop counts each SRAM macro at 4.8 mW, which is the specification's
figure for the 1.2 GHz grade.
It is the 4 mW taken at 1.0 GHz scaled with the access rate (1000/833), so the
six macros count 28.8 mW.
Scaled in the same way from release 1.1's power run, the top with its eight
tiles draws about 158.3 mW at 833 ps against 132.1 mW at 1000 ps (Speed grade
study, Power estimate).
That figure keeps release 1.1's layout and activity per cycle and was not
measured.
It stays below the 237.9 mW of the grid-only run (Hambo-FPC top floorplan,
Grid-only drop), so the strap sizes are kept, and sign-off measures both
shares again on the new layouts.

Power budget by class
~~~~~~~~~~~~~~~~~~~~~

Power is read from sign-off's power check at TT on the sustained workload and split by class with
``make power-classes``.
A register's internal power is split into the share that its clock pin draws, taken from an own session that
reads the power check's inputs with every other register pin held still, and the rest, which counts with the
data cells.
The SRAMs are counted once, from their Liberty model.

The tile, in mW:

===================  ========  ========  ========
class                release   release   budget
                     1.3       1.4       1.5
===================  ========  ========  ========
clock gates          0.090     1.283     1.50
clock tree buffers   1.384     0.852
register clock pins  2.995     2.972     2.97
data cells           6.867     6.880     6.80
hold cells           0.080     0.057     0.06
tile                 11.416    12.043    11.33
===================  ========  ========  ========

The top's own cells, in mW:

===================  ========  ========  ========
class                release   release   budget
                     1.3       1.4       1.5
===================  ========  ========  ========
clock gates          0.132     3.758     5.00
clock tree buffers   3.829     4.684
register clock pins  6.474     6.412     6.41
data cells           10.499    10.266    10.27
hold cells           0.431     0.171     0.17
top's own cells      21.365    25.291    21.85
===================  ========  ========  ========

With the SRAMs' 20.19 mW the cluster drew 132.9 mW in release 1.3 and 141.8 mW in release 1.4, and the budget
comes to 132.7 mW.
The register clock pins and the data cells are set by the design and its activity, so the budget is met in the
clock network: at most 1.5 mW in a tile and 5.0 mW at the top, against 1.47 and 3.96 mW in release 1.3, whose
gates had trees below them.
Each gate clock pin on the tree that never stops costs about 2 uW at TT (2.3 fF), whatever the gate's drive, and
every copy of a gate adds one, so the budget sets how many copies the insertion and hold bounds can be met with.
The tile's data cells give 0.08 mW back when its SLVT cells return to LVT (Constraints notes, Repair margins).
Leakage is under 1% of the cluster at TT, so the threshold voltages matter for the SLVT share and for leakage
at SS more than for this budget.

Timing
------

``clk`` runs at 833 ps (1.2 GHz) in the functional mode and at 10 ns in scan
shift, and ``ring_clk`` at 20 ns and 10 ns.
These are the specification's periods.
Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the SRAMs, whose only view is typical.
The setup uncertainty is 30 ps and the hold uncertainty 10 ps.
LVT is the base flavour, and SLVT is limited to 32% of each level's cells.
Every flop is a scan flop from the first placement.
Tile ports are registered on both sides, so the spine transport has a full
cycle.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

Every budget that followed from the period is derived again below.
The specification keeps the top's port budgets in picoseconds, and the tile's
spine budgets stay at 300 ps, so the port paths lose the whole 167 ps of the
shorter period and each budget's share of the period grows.
The ring ports and every port in shift are shares of periods that do not
change.
The scan ports in the functional mode are 40% of the period, as the
specification gives any other port, so they shrink with it.

=========================================  ===============  ===============  =================================
budget                                     at 1000 ps       at 833 ps        from
=========================================  ===============  ===============  =================================
tile stage, top register path              970 ps           803 ps           period less 30 ps uncertainty
top stream inputs, ready outputs           400 ps (40%)     400 ps (48.0%)   the specification's budgets
top results                                500 ps (50%)     500 ps (60.0%)   the specification's budgets
tile spine inputs and term outputs         300 ps (30%)     300 ps (36.0%)   Constraints, Tile ports
scan ports of both levels, ``func``        400 ps (40%)     333.2 ps (40%)   the specification's 40%
ring ports                                 8 ns (40%)       8 ns (40%)       the specification's 40%
every port in shift                        4 ns (40%)       4 ns (40%)       the specification's 40%
reset synchronizers, crossings             1000 ps          833 ps           one functional period
raw ``rst_n`` to ready outputs             1000 ps          833 ps           one period of the outputs' clock
=========================================  ===============  ===============  =================================

A register-to-register path in either level has 803 ps for clock to output,
logic, wire, setup and the derates.
The derates cost a tile stage's worst path 7.1 to 11.2 ps after CRPR, 0.9 to
1.3% of the period (Speed grade study, Clock insertion and derates).
Behind a stream input 403 ps are left for the wire and logic to the first
register (833 − 30 − 400), and ahead of the result port 303 ps for the
register and the wire to the east edge (833 − 30 − 500), against 570 and
470 ps at 1000 ps.
Behind a spine input the tile keeps 503 ps (833 − 30 − 300) instead of
670 ps.

As built for 1000 ps, the tile misses 833 ps by 138.0 ps at stage 24 and the
top by 44.6 ps at the column adder (Speed grade study, Slack by level and
period).
The misses lie in ripple adders and gate chains inside the stages, so both
levels are synthesized again for speed and routed on the present floorplans,
with the same registers.
Synthesis aims at 800 ps, for the reason given in the constraints notes
(Constraints, Synthesis target).

The throughput goal of 7.5 interactions a cycle is counted in cycles and does
not change.
At 833 ps it is 9.0 · 10^9 interactions a second.

Test
----

Every flop is on a scan chain, one clock domain a chain and at most 3,000
flops a chain.
The tile has four chains, which are ports of the tile, and the top
extends each of the 32 tile chains with its own flops into one top chain,
which passes the tile first, so that the tiles' scan pins keep the RTL's
nets.
The ring domain has a chain of its own.
The chains are stitched by location after a first global placement, the
tile's clock gate by clock gate, and the top's flops of each chain are taken
again in the order of their clock arrival once the clock tree stands.
``scan_en`` is timed in the shift mode, at 40% of the shift period.

The reference model (model/) is bit-exact and generates the test vectors in
tests/cases/.
The tile and top testbenches read them and check every cycle.
The top testbench's workload run measures the throughput and gives the
activity for power.
