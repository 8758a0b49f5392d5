Clock distribution and hold at 833 ps
=====================================

Release 1.3 closed the cluster at 833 ps, but its clock cost too much: a mean
insertion of 339.5 ps at SS over the cluster's registers (333.1 ps at the
top's), 158.9 ps inside each tile, and 6,162 hold cells in the top, a quarter
of its cells.
Release 1.4 keeps the period, the function, the latency of 40, the outline
and the port budgets, and rebuilds the clock of both levels.
Every figure on this page is the flow's own (extraction in the layout tool,
flat timing of the two netlists with those parasitics) unless it says
sign-off.
The release record gives sign-off's figures of the released pair.

Where the time went
-------------------

``make clock-budget`` walks every register's clock pin back to the port and
gives the arrival at the output of each level, as the midpoint of the early
and late arrival.
On release 1.3's sign-off pair (tile route 10, top route 27) at SS:

=======================  ==========  ==========  ================================
level                    top regs    tile regs   what it was
=======================  ==========  ==========  ================================
feed                     69.5 ps     69.5 ps     34.9 ps of it on the port's wire
trunk                    44.3 ps     44.3 ps     one driver, six taps
taps                     46.4 ps     49.3 ps     also the tile pins' stage
trees below the taps     84.0 ps     17.6 ps     up to seven levels at the top
gates                    23.2 ps     25.1 ps     94 gates at the top, 41 a tile
trees below the gates    61.6 ps     46.4 ps     two or three levels
tile pin to gates        n/a         85.7 ps     root and three levels
other                    3.9 ps      4.3 ps      delay cells and pin wires
total                    333.1 ps    342.2 ps    cluster 339.5 ps
=======================  ==========  ==========  ================================

Most of the time sat in the trees above and below the gates.
A gate drove 100 to 1,800 registers through two or three levels of its own,
and the trees above the gates were deep because every gate and every
ungated register was a sink of one balanced tree.
Each level below a gate was also uncommon to the launch and capture of every
transfer between two gates, which is what the hold cells paid for.

The tree
--------

The tree is now built from the registers up.

* Every clock gate is copied after placement, one ICGx4 in SLVT for each
  group of at most 16 registers within 20 um, placed at the group's centre,
  on the gate's own enable and test enable.
  The groups are cut evenly by halving along the longer side.
  The tile has 41 gates and 244 copies, the top 94 gates and 1,201
  copies.
* The tree builder runs on the ungated nets alone (the tile's clock pin, the
  top's taps and ``ring_clk``) with SLVT buffers, so every gate is a leaf and
  drives its registers directly.
  Its single-load root below each net is taken out.
* In the tile, every group of the 61 ungated registers gets a BUFx4 before
  the tree is built, as fast as a gate copy.
  At the top, a group of ungated registers that comes more than 12 ps before
  the mean after the tree gets one (281 registers on 34 buffers in top route
  37).
* At the top, the feed buffer sits at the port and drives two trunk drivers
  in the middle of the spine, one for each half of the trunk.
  Each column's tile pins hang on a tile driver beside the column's tap.
  The SRAM zone's tap and the SRAMs' buffers, each through a stub, hang on
  the feed.
* Hold is repaired once, in the ECO stage on the extracted wires, at both
  levels.
  The estimates of the tree and global route stages priced the trunk's long
  wires far too high (release 1.3's flow read its top registers at
  406.5 ps against sign-off's 333.1 ps) and padded paths that met hold once
  routed.
* The ECO stage then balances whole branches on the routed wires against one
  aim, set by the latest tile pair, because cells can only delay a branch.
  Each tile driver, tap and SRAM stub that comes more than 8 ps before its
  aim (5 ps for an SRAM) gets copies of its cell or delay cells.
  A column's tap is aimed 15 ps early, so that its term registers come before
  the tiles that feed them, the SRAM zone's tap 15 ps early for the stream
  inputs, and each SRAM 40 ps early for its own inputs.
* The scan chains are reordered after the tree branch by branch down the
  built tree, the branch with the latest flop first at every level, so that
  consecutive flops share their gate and, where they can, the buffer above.

Runs
----

The tile's tree was tried first on the clock tree stage alone (placement
estimate, late arrival at SS with the port's wire, hold cells after that
stage's repair):

======================================================  ========  ========  =====
tree                                                    mean      spread    hold
======================================================  ========  ========  =====
release 1.3's, LVT                                      187.7     27.1      403
builder on the whole clock, gate copies of 16           192.5     16.6      342
builder on clk alone, copies of 16 (ICGx2)              186.1     15.9      412
builder on clk alone, copies of 24 (ICGx3)              182.1     11.1      405
own root, branch and gate, LVT (five variants)          177 to    25 to     363 to
                                                        185       43        500
own root, branch and gate, SLVT (four variants)         153 to    25 to     296 to
                                                        155       29        469
builder on clk alone, copies of 16 (ICGx4), SLVT        154.9     11.1      301
the same without the builder's single-load root         153.0     15.8      377
======================================================  ========  ========  =====

The builder in SLVT with gate copies kept the skew lowest for the same
insertion, so both levels use it.

Then whole layouts.
Tile routes 11 to 14 and top routes 28 to 37 are on the present floorplan
(setup at SS and hold at FF at the ECO stage, hold cells counted by ``make
hold-cells-top`` on that stage's database, skew and mean from the flat
clock report on the flow's extraction):

==============  =========  ========  =====  ========  ========  ==========================================
run             setup      hold      hold   cluster   cluster   change, and what it showed
                                     cells  skew      mean
==============  =========  ========  =====  ========  ========  ==========================================
tile route 11   +62.0 ps   +13.0 ps  609    n/a       n/a       gate copies of 16, SLVT, builder on clk
                                                                alone
tile route 12   +62.6 ps   +12.9 ps  749    n/a       n/a       copies within 20 um, cut evenly, chains
                                                                ordered branch by branch
tile route 13   +63.6 ps   +13.0 ps  745    n/a       n/a       hold repaired on extracted wires only
tile route 14   +63.4 ps   +13.1 ps  678    n/a       n/a       free registers' buffers before the tree,
                                                                single-load root taken out (released)
top route 28    +24.4 ps   +7.4 ps   3,827  72.2 ps   272.1 ps  gate copies, SLVT, feed at the port, tile
                                                                pins on the trunk wire: trunk slowed
top route 29    +34.2 ps   +7.0 ps   2,698  60.2 ps   267.7 ps  tile drivers on the trunk; the builder
                                                                balanced each tap's tree alone
top route 30    +46.5 ps   +6.2 ps   3,346  44.0 ps   n/a       every tap aimed at the mean: columns late
                                                                against their tiles (782 term cells)
top route 31    +52.4 ps   +6.0 ps   2,440  n/a       n/a       only the end taps aimed; gates delayed
                                                                one by one (119 cells)
top route 31a   +30.7 ps   +6.0 ps   2,096  n/a       n/a       route 31 with hold repaired on extracted
                                                                wires only
top route 32    stopped    n/a       n/a    n/a       n/a       a BUFx2 behind a tap added 113 ps
top route 33    +58.7 ps   +3.6 ps   2,078  83.5 ps   n/a       taps padded by copies of the tap cell;
                                                                ungated registers 40 ps early
top route 34    +72.1 ps   +1.7 ps   3,582  77.1 ps   n/a       SRAM zone on the feed, but gates padded
                                                                back to the mean: 931 SRAM pin cells
top route 35    +28.2 ps   +5.4 ps   2,240  96.4 ps   n/a       SRAMs on stubs from the feed (4 SRAM pin
                                                                cells); zone aimed at the top's mean
top route 36    +46.3 ps   +5.1 ps   2,164  44.1 ps   265.7 ps  one aim from the latest tile pair
top route 37    +36.3 ps   +5.6 ps   2,385  40.5 ps   263.0 ps  trunk split in two halves, column lead
                                                                15 ps (released)
==============  =========  ========  =====  ========  ========  ==========================================

Three runs between top routes 34 and 35 stopped at once on ``dont_touch``
cells and nets that the stage then tried to rewire (the free registers'
buffers before the taps, the feed net, the SRAM buffer).
They changed the scripts and nothing else.
Each top run was placed again on the tile views of its day, so two runs of
the same tree differ by their placement too, by some 200 hold cells.

Hold cells by class
-------------------

``make hold-cells-top`` sorts each hold cell by what launches the padded path
and where it ends:

====================================  ===============  ===============  ===============
launch to end                         top route 27     top route 36     top route 37
                                      (release 1.3)
====================================  ===============  ===============  ===============
register to register, no logic        2,100            775              805
register to register, logic           540              176              320
tile to register (terms)              1,566            162              84
register to scan input                860              298              298
register to SRAM pin                  421              10               8
input port to register                462              665              795
register to logic, and the rest       213              78               75
all hold cells                        6,162            2,164            2,385
====================================  ===============  ===============  ===============

* Zero-logic transfers fell with the gate copies, because launch and capture
  now branch at the leaf level above two gates with no tree below them.
  What remains is mostly the source buffer's capture registers into the
  transport's first stage, which the SRAM zone's lead puts on an earlier
  branch than the column tap that clocks the transport, and shadow copies
  into broadcast copies under other leaves.
  One gate for the transport chain in the RTL would not move this, since its
  copies would still split by place between the two taps, so no RTL change
  was made.
* Tile terms fell once each column's tap came 15 ps before its tiles.
* Scan hops fell with the branch order.
  The hops that remain join two groups of leaves under different buffers.
* SRAM pins fell to a handful once each SRAM was aimed on the routed wires
  40 ps before the aim, through its stub.
* Input ports rose.
  The stream inputs have a minimum input delay of 0 at the mean arrival, the
  reference register and the capture register share only the port and the
  feed, and 5% derates on some 160 ps of clock path each at FF ask about
  20 to 30 ps of every input bit.
  Clocking the SRAM zone 15 ps early took the class from about 1,030 (top
  route 33) to about 700, and costs the capture to transport transfers
  above, so the lead was not raised further.

The aim, a third of release 1.1's 4,367 (1,455 cells or fewer), is missed
by about 900 cells.
The causes that remain are the stream inputs' hold against the port budget
and the transport's first hop out of the early SRAM zone.
The tile holds 678 hold cells, fewer than release 1.3's 827.

Before and after
----------------

Release 1.3 is the clean clone's pair (tile route 10, top route 27), release
1.4 tile route 14 and top route 37, both from sign-off's whole runs and the
own checks on them (sign-off's parasitics).
Insertion is the mean arrival, midpoint of early and late, from
``make clock-budget``, and skew is the flat clock report's, at SS.

=====================================  ==================  ==================
figure                                 release 1.3         release 1.4
=====================================  ==================  ==================
top registers' insertion, SS/TT/FF     333.1/246.8/199.7   255.0/206.2/181.6
tile registers' insertion, SS/TT/FF    342.2/255.3/207.9   267.9/218.1/192.7
tile tree, pin to registers, SS/TT/FF  158.9/117.8/94.6    105.6/81.3/68.1
cluster mean, SS/TT/FF                 339.5/252.8/205.4   264.0/214.5/189.4
SRAM clock pins, SS/TT/FF              329.6/242.6/194.7   249.6/183.4/145.4
skew in a tile, flat                   22.8 ps             14.7 ps
skew of the cluster, flat              59.0 ps             42.1 ps
tile setup and hold, alone             +68.4, +12.0 ps     +67.5, +12.9 ps
top setup and hold                     +44.3, +6.5 ps      +43.0, +4.8 ps
flat setup (SS) and hold (FF)          +38.3, +6.5 ps      +42.6, +4.8 ps
tile hold cells                        827                 678
top hold cells                         6,162               2,385
tile cell area                         2,492 um²           2,514 um²
top cell area, without macros          6,233 um²           6,304 um²
SLVT share, tile and top               11.6%, 5.5%         21.8%, 9.1%
tile power, workload, TT               11.42 mW            12.04 mW
tile clock network                     1.47 mW             2.13 mW
top's own cells                        21.36 mW            25.29 mW
top's clock network                    3.96 mW             8.44 mW
SRAMs by their model                   20.19 mW            20.19 mW
cluster, SRAMs counted once            132.9 mW            141.8 mW
top power, sign-off                    161.68 mW           170.62 mW
static drop, tile and top              0.51%, 1.27%        0.44%, 1.34%
=====================================  ==================  ==================

The clock network is sign-off's ``clock_power_mw``: the tree's buffers and
the clock gates with their copies.
The registers' own clock pins fall in the flops' figure (5.13 to 5.11 mW in
the tile, 11.28 to 11.19 mW at the top), which sign-off does not split.
The clock network costs 0.66 mW more in each tile and 4.48 mW more at the
top, because every gate copy's clock pin now hangs on the tree that never
stops: 1,295 gates at the top (94 before) and 285 in each tile (41 before),
whose cells draw 3.76 and 1.28 mW.
The tree's buffers cost less in the tile (1.38 to 0.85 mW) and more at the
top (3.83 to 4.68 mW, with the balance cells).
The cluster draws 8.9 mW more, 6.7%.
The SLVT share doubled in the tile.
Placement leaves 1,914 SLVT cells in both releases.
The clock tree stage brought that to 2,153 in release 1.3 and to 3,307 now, of which about 340
are the SLVT gates, copies and tree buffers and about 1,050 are data cells
(full adders, AND2, OR2, inverters) from that stage's repairs, although its
setup repair started from a better slack (+5.4 ps against -15.1 ps) and
resized fewer cells (2,143 against 5,822).
Why the repairs chose SLVT there was not traced.

What failed or went unchecked
-----------------------------

* Top routes 28 to 36 and tile routes 11 to 13 are recorded above and were
  not kept.
* The flow's figures on this page are on its own extraction, and the
  release record gives sign-off's.
* No useful skew was used beyond the three leads above, which keep the skew
  targets.
* The RTL cure for chains that load together was weighed, not made.
* The clock power went up, not down, and fewer or smaller gate copies were
  not tried.
* The tile's extra SLVT data cells were counted, not traced to their paths.
