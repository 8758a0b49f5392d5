Hold cells at the tops
======================

Both tops of release 1.7 needed more hold cells than the project's own
check ``hold-cells-top`` allows (2,385, release 1.4's count): 3,052 at the
2:1 top (top route 39) and 2,660 at the square top (square top route 6).
So ``make signoff`` exited with status 2 on both pairs, and release 1.7 is
not signed off.
This record traces the rise, gives the clock tree flow's three changes and
the trials that led to them, and the new tops, top route 40 and square top
route 7.
The RTL, the tiles and every limit are release 1.7's.

Cause
-----

Every figure here comes from the project's hold cell script run on the
layouts named, with its table of zero-logic pairs printed whole (the check
itself prints the 20 largest), and the pairs summed by clock gate.
Release 1.6's top was rebuilt from commit 4a2486a in a folder of its own and
gave its 2,175 hold cells again.

=========================================  =======  =======  =======  =======  =======
hold cells, by launching and capturing     2:1,     2:1,     2:1,     square,  square,
gate                                       1.6      1.7      route    1.7      route 7
                                                             40
=========================================  =======  =======  =======  =======  =======
shadow words into the broadcast word, no   103      867      272      542      224
logic
source buffer's capture into the           221      440      0        155      35
transport's first stage, no logic
transport's first into second stage, no    9        0        1        196      95
logic
reduction tree's pairs into its total,     102      211      170      16       38
logic
accumulator's result into its output,      152      63       76       163      101
logic
all hold cells                             2,175    3,052    2,055    2,660    2,314
=========================================  =======  =======  =======  =======  =======

Two causes stand out.

* The capture gates stand at x = 89 to 92 um, beside the midpoint (about
  92 um) between the SRAM zone's tap and column 0's tap, and the clock tree
  stage gave every sink the tap nearest it.
  In release 1.7 all but one fell on the zone's tap, while the transport's
  first stage that their registers feed stayed on column 0's, so every bit
  of that transfer crossed from one branch to the other, whose clock paths
  share only the feed.
  In the square top the source path's registers lie in the channels on both
  sides of the SRAM columns, and its gates split between the same two taps
  at about x = 15 and 55 um.
* The shadow words into the broadcast word are zero-logic transfers under
  one tap, between copies of two gates.
  The shadow words' registers are spread thin, so their gate copies are
  light (mostly ICGx2 with 1 to 8 registers), while the broadcast word's
  copies are full (ICGx2 to ICGx5 with 9 to 28 registers).
  At FF a copy's own delay ran from 10.9 to 17.4 ps over the 2:1 top (tenth
  to ninetieth percentile, 19.9 ps at most), and the broadcast copies came
  4.0 ps after the shadow copies on average (158.1 against 154.1 ps in
  trial o below).
  In release 1.6 the tree builder had put the shadow copies on leaves 12 ps
  later than the broadcast copies', by chance of place, which hid this.

The same sum shows why the count moves by hundreds between layouts of the
same scripts: most of it sits on a few wide transfers whose launch and
capture come a few ps apart, by the tap, the leaf or the copy's load.

Changes
-------

Commit c032386 changes the top's clock tree and ECO stages and nothing else;
the tile's flow and settings are unchanged.

* Sinks between two taps.
  After the nearest tap, a sink (a gate copy or a free register) that
  stands between two taps takes the other tap where more of its zero-logic
  transfers, in and out, go to registers on that tap than on its own.
  Transfers within the sink do not count, sinks whose registers take an
  input port keep their tap (the zone's tap comes early for the stream
  inputs' hold), moves go in rounds so that a sink follows partners that
  moved, and each sink moves once.
  On the new tops 113 (2:1) and 114 (square) sinks move.
  At the 2:1 top the capture gates go to column 0's tap, column 0's target
  gates to the zone's tap (they take the broadcast bus from it), column 1's
  next-stage gates to column 0's tap (they take the transport's second
  stage), and accumulator gates between the taps of columns 2 and 3 and the
  east zone.
* Gate copies of 9 fF.
  Each gate copy takes at most 9 fF of pins and estimated wire instead of
  18 fF, so every copy is an ICGx2 or ICGx3: 1,222 copies instead of 896 at
  the 2:1 top.
  A copy's delay at FF now runs from 10.7 to 15.1 ps (16.7 ps at most).
* Hold on the routed repair.
  The ECO stage repairs hold a second time on the extracted wires of its own
  routed cells, and places and routes what that adds.
  Trial t (below) left SRAM write data pins of the square top under the
  margin: two read -0.2 and +0.1 ps in the flow, and sign-off's slack check
  failed six endpoints, the worst at -2.3 ps.
  Their driver also feeds a pin that the first round padded, and the route
  of that pad took the margin away.
  The second round adds 54 hold cells at the 2:1 top and 353 at the square
  top, where the script's class of hardened block pins rose from 127 to
  374 cells, one or two on each SRAM write data pin that took any.

Trials
------

Each trial laid out both tops from release 1.7's placement (stages 1 to 7
gave the same DEF files byte for byte), with release 1.7's tiles.
Setup and hold are the layout tool's figures at the end of the ECO stage,
at SS and FF; hold cells are the script's count on the ECO stage's
database.

=====  ================================================  ==================  ==================
trial  change                                            2:1: cells, setup,  square: cells,
                                                         hold (ps)           setup, hold (ps)
=====  ================================================  ==================  ==================
o      tap rule, counting transfers between registers    2,823, +14.4, +4.7  2,486, +39.4, +1.6
       within 40 um; 18 fF
p      o, and the same rule between the leaves of a tap  3,383, +21.1, -2.2  2,788, not read
q      o with 12 fF                                      3,039, +18.2, +5.9  1,863, +39.7, +4.1
r      o with 9 fF                                       2,404, +22.9, +5.1  1,955, +39.9, +1.8
s      tap rule counting every transfer; 18 fF           3,119, +28.1, +4.8  not run
t      tap rule counting every transfer; 9 fF            2,001, +22.3, +4.6  1,961, +38.4, -0.2
route  t, and hold repaired again on the routed repair   2,055, +22.3, +4.6  2,314, +38.4, +4.6
=====  ================================================  ==================  ==================

* Trial o took the capture gates to column 0's tap, and the capture into
  the transport fell from 440 cells to 9, but the shadow words into the
  broadcast word stayed at 741, and the 2:1 top kept 2,823.
* Trial p moved 388 sinks between the leaves of a tap; the scan hops
  doubled (302 to 594) and the count rose, and the rule was dropped.
* Trials q and r show the copies' load at work: the shadow words into the
  broadcast word fell from 741 (18 fF) to 448 (12 fF) and 213 (9 fF).
  In r, the broadcast bus into column 0's target registers rose to 250
  cells, a transfer from the zone's tap, which comes 3.5 ps before column
  0's at FF, to column 0's; counting only transfers within 40 um had left
  those gates on column 0's tap.
* Trial t counts every transfer, and column 0's target gates go to the
  zone's tap with the bus: 2,001 and 1,961 cells.
  Sign-off's slack check passed the 2:1 top (+34.9 ps setup, +1.6 ps hold)
  and failed the square top's hold at -2.3 ps on the SRAM pins above,
  which gave the third change.
* Top route 40 and square top route 7 are trial t with that change.

Release 1.6's rebuilt top and trials o to t ran in the working build or in
build folders of their own, which are not kept; the figures above were read
from their databases before they were removed.

Top route 40 and square top route 7
-----------------------------------

Release 1.7.1's clean clone built both pairs from an empty build folder and
rebuilt every layout: the tiles equal release 1.7's byte for byte, and the
tops equal the working build's (DEF SHA-1 9b95e3a7... for top route 40 and
77f13d8c... for square top route 7).
Its whole sign-off runs passed all four levels, and the own checks passed
12 of 12 on each pair (run record "Release 1.7.1"):

::

  hold cells hambo_fpc.odb: 2055, input port registers 589, delay lines 0, scan 293, block pins 79, other 1094
  hold cells 2055, at most 2385  ok
  hold cells hambo_fpc.odb: 2314, input port registers 800, delay lines 0, scan 305, block pins 374, other 835
  hold cells 2314, at most 2385  ok

=========================================  ================  ================  ================  ================
figure                                     2:1, 1.7          2:1, 1.7.1        square, 1.7       square, 1.7.1
=========================================  ================  ================  ================  ================
setup at SS, top / flat                    +36.1 / +27.6     +34.9 / +30.8     +44.3 / +32.2     +44.5 / +32.2
hold at FF, top / flat                     +5.5 / +5.5       +4.4 / +4.4       +4.3 / +4.3       +4.0 / +4.0
cluster mean at SS                         260.6 ps          264.9 ps          244.3 ps          244.8 ps
cluster skew, flat                         44.7 ps           42.5 ps           43.2 ps           48.7 ps
top hold cells                             3,052             2,055             2,660             2,314
top clock gates and copies                 990               1,316             1,067             1,422
top's own cells, power at TT               23.86 mW          25.73 mW          23.68 mW          25.03 mW
cluster power at TT                        135.2 mW          137.1 mW          136.6 mW          137.9 mW
top cell area                              6,231 um2         6,279 um2         6,172 um2         6,244 um2
wire length                                431,862 um        435,888 um        430,843 um        433,404 um
=========================================  ================  ================  ================  ================

At the 2:1 top the clock network draws 8.84 mW against 7.15 mW: its
buffers 5.50 against 4.16 mW, with 404 against 335 of them, and its gates
and copies 3.34 against 2.99 mW.
The 2:1 pair's flat setup now meets its aim of +30 ps; the cluster mean aim
of 260 ps is missed by 4.9 ps (0.6 ps in release 1.7).

What this does not settle:

* The tap rule counts zero-logic transfers; it reads no timing.
  A sink moves by counts alone, as far as the next tap, and the rule does
  not look at transfers with logic, such as the reduction tree's pairs into
  its total across the taps of columns 2 and 3 (170 cells at the 2:1 top).
* The counts still swing by hundreds between layouts of the same scripts,
  as the trials show, because most hold cells sit on a few wide transfers
  whose launch and capture come a few ps apart.
  The square top stands 71 cells under the bound and the 2:1 top 330.
* Hold at FF is thinner than in release 1.7 at both tops (+4.4 against
  +5.5 ps and +4.0 against +4.3 ps), and the square cluster's flat skew is
  48.7 ps against its 50 ps.
* The second hold round puts 246 of the square top's cells on SRAM write
  data pins, whose hold rests on the SRAM's typical-only timing view.
* No ECO script or metal patch was made for this change: both tops were
  laid out again by the flow, so none is kept in the tree.
