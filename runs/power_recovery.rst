Power and area recovery (release 1.1)
=====================================

Release 1.0 met every target, so we measured where its power and cells go
on the sustained workload and fixed each large class at its cause, at the
same clock, outline rules and targets.
All power figures are sign-off's power check over the workload window
(``test=workload``, from the first pass to the last result) at TT, grouped
from its instance table (``power/instances.tsv``) by
``scripts/power_groups.py``.
The script sorts each instance by its cell: flops, clock gates, the kit's
hold delay cells (HB*), buffers and inverters on clock nets (the clock
tree), other buffers and inverters, and logic.
Buffers are also counted by the name class that the flow gave them
(``rebuffer``, ``load_slew``, ``max_length``, ``hold``, and ``synthesis``
for the inverters that synthesis puts after the kit's QN-only flops).

Baseline: release 1.0
---------------------

Read from the whole sign-off runs of the release 1.0.1 rebuild (commit
93c3162), whose layouts equal those of release 1.0 byte for byte.

Tile, 11.25 mW:

======================  ======  ========  ======
group                   cells   mW        share
======================  ======  ========  ======
flops                    3,243     5.787   51.4%
logic                    6,622     2.507   22.3%
clock tree buffers         187     1.740   15.5%
buffers and inverters    4,358     0.986    8.8%
hold delay cells         1,553     0.170    1.5%
clock gates                 27     0.064    0.6%
all own cells           15,990    11.253
======================  ======  ========  ======

Top, own cells without the tiles and SRAMs, 22.63 mW (the SRAMs' own model
adds 16.96 mW, the specification's 4 mW for each SRAM 24.0 mW and the eight
tiles 90.0 mW, for the check's 153.6 mW):

======================  ======  ========  ======
group                   cells   mW        share
======================  ======  ========  ======
flops                   11,413    11.988   53.0%
logic                    7,413     1.509    6.7%
clock tree buffers         653     4.225   18.7%
buffers and inverters   16,189     4.437   19.6%
hold delay cells         3,995     0.309    1.4%
clock gates                 90     0.164    0.7%
all own cells           39,753    22.630
======================  ======  ========  ======

Buffers, inverters and hold cells by class:

==============  ======  ======
class           tile    top
==============  ======  ======
synthesis        3,712   5,426
hold             1,480   4,130
rebuffer           297   5,973
load_slew            0   3,800
max_length           0     722
input, output      421       0
clock tree         187     653
scan_repeater        0     115
port_buffer          0      10
==============  ======  ======

What the tables show:

* A flop whose data does not change still draws about 1.24 uW at its clock
  pin, so most of the flops' power is clock power.
  In the tile, ``u_delta_delay`` (855 flops) drew 1.62 mW and
  ``u_mass_delay`` (300 flops) drew like idle flops: both lines clocked
  every stage on every valid cycle, although the mass changes once in V.
* In the top, ``u_target_broadcast`` (2,359 flops, 2.37 mW) rotated its
  1,120-bit broadcast set on every slot, ``u_flag_delay_line`` (696 flops,
  1.35 mW) shifted 22 data bits through 29 stages, and the four columns'
  configuration port registers (144 flops) loaded every cycle.
* The top carried 16,189 buffers and inverters for 7,413 logic cells at
  +122 ps of setup slack.
* Leakage is 0.026 mW in the tile, too small for the Vt mix to matter.

Changes
-------

Clock power of the tile.
The mass and delta lines became one circular buffer of 14 entries with a
gate on each entry and a one-hot pointer that moves every cycle
(``delay_buffer``, commit 039eb74).
One entry, the two output registers and the pointer are clocked in a cycle,
168 flops instead of 1,155, and the delay stays 15 cycles.
The other registers that load a new value less than once in V cycles (the
source position and mass, the softening and the scales) already sat behind
gates that open on their own load conditions, src_load and the pass strobe,
and the other delay lines of the tile are at most 6 stages of data that
changes every cycle, so they were left.

Clock power of the top.
The broadcast set loads from the shadow once a pass and no longer rotates;
``slot_index`` selects its word.
The flag delay line keeps its data in a buffer of 28 entries ahead of its
last stage.
The columns' configuration port registers load only in the cycle after the
staged configuration moves.
One reviewer with no part in the changes worked their cases before the RTL
was committed (design review, P1 to P8), and SymbiYosys proves each new
structure equal to release 1.0's where it is read (run record "Formal
comparison with release 1.0").

The clock tree's leaf slew.
We tried a leaf slew of 60 ps at SS in place of 50 on the tile, which keeps
the clock pins under the 60 ps limit at TT.
The tree lost 3 buffers and 0.075 mW, and the flops' clock pins took back
0.014 mW, so the tile fell only from 9.29 to 9.22 mW, while its hold cells
rose from 773 to 995 (6.3% of its cells).
The leaf slew stays at 50 ps.

Repair buffers of the top.
Timing-driven global placement kept its own repair buffers, made on a rough
placement, and the layout tool's repairs buffered nets against crosstalk,
which no limit asks for.
Both are turned off, and the ECO stage repairs setup only where a path is
under the margin (run record "Top repair buffers").

Hold cells at their cause.
The tile's delay lines were the largest class of tile hold cells, and the
line buffer removed most of them.
The tile's spine inputs take minimum delays measured in the routed cluster
at FF less 10 ps, except ``src_*``, whose earliest pin leaves no room
(run record "Minimum input delays of the tile"); the derivation is in the
constraints notes (Tile minimum delays).
On tile route 8 with top route 11 ``make port-budget`` read the earliest
arrivals at FF, against the mean clock of each copy's flops, as 16.7 ps for
``rst_n``, -0.2 for ``src_*``, 15.6 for ``tgt_*``, 18.9 for ``pass_start``
and 19.4 for ``cfg_*``.
Each derived minimum delay (5, 6, 8 and 2 ps) still lies 9.6 ps or more below
its earliest pin, slightly less than the 10 ps of the derivation for
``tgt_*``.
The ``src_*`` group, which keeps release 1.0's 0, now has one pin
(``u_tile_n1/src_y[14]``) 0.2 ps early of it; the tile alone still times
every spine input at least 12.3 ps more strictly than the cluster does (the
script's slack growth), and flat hold at FF passes at +8.8 ps.
The tile's chains, stitched clock gate by clock gate before the tree, are
now taken again by clock arrival once the tree stands, as the top's are,
which took the hold cells at its scan inputs from 325 to 208.

Results
-------

Tile route 8 and top route 11 are the layouts of release 1.1.
Their whole sign-off runs with ``--record`` (commits 97f5858 and be25df2)
gave SIGNOFF PASS at both levels, and the project's own checks passed on
them.

Top route 10, signed off first, had been placed on the timing of the tile
before its chains were reordered.
That tile change left the top's floorplan database the same byte for byte,
and the top's placement stages, which time with the tile's Liberty but did
not stamp it, did not run again, while a clean clone placed the top afresh
and routed a different layout (135,651 against 136,727 components).
Every placement stage now stamps the tile's views (commit be25df2), and the
working build then equalled the clean clone's top byte for byte: that is
top route 11.
Top route 10's figures (setup +88.8 ps, hold +8.5 ps, 8,606 buffers and
inverters, 17.33 mW) are withdrawn.

Tile, power by group on the workload window at TT:

=====================  =========  ======  =========  ======
group                  cells 1.0  mW 1.0  cells 1.1  mW 1.1
=====================  =========  ======  =========  ======
flops                  3,243      5.787   3,257      4.300
logic                  6,622      2.507   7,150      2.576
clock tree buffers     187        1.740   163        1.229
buffers and inverters  4,358      0.986   3,400      1.033
hold delay cells       1,553      0.170   721        0.061
clock gates            27         0.064   41         0.086
all own cells          15,990     11.253  14,732     9.283
=====================  =========  ======  =========  ======

The tile draws 17.5% less, and holds 698 hold cells, 4.7% of its cells,
against 1,480 (9.3%).
Its hold cells by class, from the flow's count at the ECO stage: 208 at scan
inputs (325 before the chains were taken by clock arrival), 476 at data
inputs, 14 at other pins.

Top's own cells, without the tiles and SRAMs:

=====================  =========  ======  =========  ======
group                  cells 1.0  mW 1.0  cells 1.1  mW 1.1
=====================  =========  ======  =========  ======
flops                  11,413     11.988  11,442     9.548
logic                  7,413      1.509   7,385      1.555
clock tree buffers     653        4.225   726        3.156
buffers and inverters  16,189     4.437   8,161      2.345
hold delay cells       3,995      0.309   4,075      0.118
clock gates            90         0.164   94         0.109
all own cells          39,753     22.630  31,883     16.830
=====================  =========  ======  =========  ======

The top's own cells draw 25.6% less, and its buffers and inverters are
49.6% fewer.
Its sign-off figure is 132.1 mW against 153.6: the own cells 16.83 mW, the
SRAMs by their model 16.96 mW, the specification's 4 mW for each SRAM
24.0 mW, and the eight tiles at 9.28 mW, 74.3 mW.

Buffers, inverters and hold cells by class:

=============  ========  ========  =======  =======
class          tile 1.0  tile 1.1  top 1.0  top 1.1
=============  ========  ========  =======  =======
synthesis      3,712     2,727     5,426    6,241
hold           1,480     698       4,130    4,365
rebuffer       297       274       5,973    32
load_slew      0         4         3,800    1,241
max_length     0         0         722      0
input, output  421       413       0        0
clock tree     187       163       653      726
scan_repeater  0         0         115      113
port_buffer    0         0         10       224
hold_drive     0         0         0        2
remap          1         5         8        18
=============  ========  ========  =======  =======

Against the aims:

=====================================  ========  ========  ================
aim                                    1.0       1.1       met
=====================================  ========  ========  ================
tile power at least 10% lower          11.25 mW  9.28 mW   yes, 17.5% lower
top's own power at least 10% lower     22.63 mW  16.83 mW  yes, 25.6% lower
tile hold cells under 5% of its cells  9.3%      4.7%      yes
top buffers and inverters 25% fewer    16,189    8,161     yes, 49.6% fewer
=====================================  ========  ========  ================

Timing and the other targets
----------------------------

========================  ================  =================
figure                    release 1.0       release 1.1
========================  ================  =================
tile setup at SS          +58.1 ps          +34.5 ps
tile hold at FF           +11.7 ps          +12.4 ps
top setup at SS           +122.2 ps         +130.6 ps
top hold at FF            +9.1 ps           +8.8 ps
flat setup at SS          +58.0 ps          +26.2 ps
flat hold at FF           +9.2 ps           +8.8 ps
cluster skew, flat        46.6 ps           52.7 ps
tile skew                 14.0 ps           13.1 ps
static drop, tile         0.42%             0.43%
static drop, top          1.35%             1.11%
SLVT share, tile and top  7.5%, 1.3%        6.5%, 2.6%
die                       68,486 um²        69,169 um²
tile                      52.65 x 74.25 um  53.676 x 74.25 um
========================  ================  =================

The worst paths of release 1.1 in sign-off:

* Tile setup at SS: ``term_negative_s23[1]`` to ``term_ay[39]`` in the
  output stage (+34.5 ps).
  Release 1.0 had +58.1 ps, the line buffer layout +47.0 ps, and taking the
  chains by clock arrival cost the rest, since the scan wires grew longer
  and repair resized the cells around them.
* Tile hold at FF: the scan path ``refined_low_s15[4]`` to
  ``refined_low_s15[3]/SI`` (+12.4 ps).
* Top setup at SS: the column adder, ``g_column[1].south_terms_q[80]`` to
  ``g_column[1].sum[121]`` (+130.6 ps).
* Top hold at FF: the ring's scan path ``u_status_crossing.ring_pass_count[8]``
  to ``u_ring_segment.data_shift[14]/SI`` (+8.8 ps).
* Flat setup at SS: inside tile n2, ``source_position_q[64]`` to
  ``difference_magnitude_s2[95]`` (+26.2 ps), with the launch clock late at
  357.1 ps and the capture clock early at 297.6 ps under the 5% derates on
  a clock network of about 340 ps (``make flat-timing``).
* Flat hold at FF: +8.8 ps, the same ring scan path.

Costs and what was left
-----------------------

* The top's hold delay cells stay at 4,075 (3,995 in release 1.0).
  The broadcast words now load straight from the shadow words, on another
  gate's branch, with no multiplexer between them, and the flag line's slot
  fields reach 28 gated entries from free-clock flops; both are zero-logic
  paths that hold repair pads, and they took back what the scan order and
  the repair limits saved.
* With the repair buffers gone, hold repair hung delay cells on write data
  bits that run on to two SRAMs, which sign-off read at 437 ps of slew on
  top route 10; the ECO stage now puts a BUFx2 after each such cell (2 in
  top route 11).
  A cleaner cure, a buffer in front of each SRAM pin before hold repair, was
  not tried.
* Flat setup is +26.2 ps, where release 1.0 had +58.0, on a tile path whose
  launch and capture clocks sit 60 ps apart under the derates.
* Global routing of top route 11 ended with 9 tracks of overflow on 9 gcell
  edges and the tile's with 2; the router cleared both.
* The synthesis inverters behind the kit's QN-only flops (6,235 at the top,
  2,727 in the tile) stay, because the registers keep their polarity for
  the register checks.
