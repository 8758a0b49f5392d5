Clock power at 833 ps
=====================

Release 1.5 keeps release 1.4's period, function, RTL, latency, outline, pins
and port budgets, and recovers the power that release 1.4's clock added.
Release 1.4 drew 141.8 mW over the cluster at TT on the sustained workload,
8.9 mW more than release 1.3, with its clock network at 2.13 mW in each tile
and 8.44 mW at the top.

Power by class
--------------

We split sign-off's power tables by class with ``make power-classes``
(scripts/power_classes.py and scripts/power_classes.tcl).
It reads each level's ``power/instances.tsv`` and ``report.json`` as the
power check left them, and checks that the classes add up to both.
The registers' clock pin share is not a column of sign-off's table, so an own
session reads the power check's inputs (the final DEF, ``TT.spef``,
``ports.sdc`` and the workload's activity) and first reproduces the table
within 10 nW an instance, then runs again with every register pin but the
clock held still; what a register draws then is its clock pin's share of its
internal power, and the rest counts with the data cells.
The clock network is traced from ``clk`` and ``ring_clk`` through buffers and
gate clock pins, and it agreed with the cells' names at every level.
Hold cells are the hold repair's ``hold*`` cells.

=====================  ========  ========  ========  ========  ========  ========
class, mW at TT        tile      tile      tile      top own   top own   top own
                       1.3       1.4       1.5       1.3       1.4       1.5
=====================  ========  ========  ========  ========  ========  ========
clock gates            0.090     1.283     1.103     0.132     3.758     2.970
clock tree buffers     1.384     0.852     0.560     3.829     4.684     4.192
register clock pins    2.995     2.972     2.992     6.474     6.412     6.437
data cells             6.867     6.880     6.685     10.499    10.266    10.226
hold cells             0.080     0.057     0.058     0.431     0.171     0.160
total                  11.416    12.043    11.398    21.365    25.291    23.984
of it leakage          0.031     0.052     0.031     0.069     0.123     0.096
=====================  ========  ========  ========  ========  ========  ========

Release 1.3 is tile route 10 and top route 27, release 1.4 tile route 14 and
top route 37, and release 1.5 tile route 15 and top route 38, each from its
whole sign-off run.
The top's leakage leaves out the SRAMs' 0.773 mW.
With the SRAMs once (20.19 mW) the cluster drew 132.9, 141.8 and 135.4 mW.
By threshold voltage, the SLVT cells drew 1.29, 4.07 and 2.17 mW of the
tile and 0.79, 8.77 and 7.00 mW of the top's own cells.
The tables by class with their cell counts are ``make power-classes`` on
each pair, under ``build/own_checks/power_classes*``.

Where release 1.4's clock power went
------------------------------------

Release 1.4 copied every clock gate as an SLVT ``ICGx4`` for each 16
registers within 20 um, 285 gates in a tile and 1,295 at the top.
A gate's clock pin takes about 2.3 fF whatever its drive, five registers'
worth, and the tree that never stops charges it every cycle: about 2 uW a
gate at TT with the gate's own idle power.
The gates themselves came to 1.28 mW a tile and 3.76 mW at the top, and the
tree that drives their clock pins to 0.85 and 4.68 mW.
The registers' own clock pins drew 2.97 mW a tile and 6.41 mW at the top in
both releases, and no clock structure changes that.
So the lever is the number of gate clock pins on the free tree, against the
delay and the skew that larger groups add below each gate.

A copy's delay sets the tile's tree, and the tile's tree sets the cluster's
mean insertion, since tile registers are 70% of the cluster and the top aims
every branch at the latest tile pair.
Larger groups on a gate chosen for 60 ps of slew took the copies from 28.5
to 35.8 ps at SS and put the cluster's mean over its 270 ps bound (trials c
and e).
A gate chosen for 45 ps (trial g) took back 3.5 ps of it, and the rest came
from the top, where the ECO stage had overshot the aims of the tile pairs and
the columns by up to 17 ps with whole balance cells (trials h and i).

The tree buffers stay SLVT: an LVT tree put the tile's registers 22 ps later
and drew more power, since it needed 36 buffers against 21 (trial d).
Two-stage copies, a small LVT gate driving a leaf buffer, halved the gates
but added a stage to every gated register (trial a).

Trials
------

Each trial was laid out from the same placement to the final tile, and the top
on top of it where the row says so. Arrivals are the mean register arrival at
SS from the tile's ``clk`` pin (midpoint of early and late) on the flow's own
extraction of the ECO stage, where release 1.4's tile reads 100.7 ps and a
spread of 13.0 ps. Power is sign-off's power check run alone on each final
tile (``signoff run --only power``), split by cell name. Hold cells are
``make hold-cells-tile`` and ``make hold-cells-top`` on the final layouts, or
the hold repair's own count where the row says "inserted".

=====  ==============================================  =========  ========  =========  =======  ==================
trial  tile change                                     gates      arrival   clock net  tile     hold cells
                                                                  (spread)  (mW)       (mW)
=====  ==============================================  =========  ========  =========  =======  ==================
1.4    ``ICGx4`` SLVT copies of 16 registers           285        100.7     2.13       12.04    678
                                                                  (13.0)
a      LVT ``ICGx2`` and an LVT leaf buffer for each   135        about     1.77       11.75    896 inserted
       group of 30 fF                                             +45 (1)
b      one LVT ``ICGx2`` to ``ICGx5`` by load, 22 fF,  144        116.2     1.45       11.44    719 inserted
       leaf buffers before the tree                               (26.8)
b'     b with leaf buffers after the tree              144        112.6     1.43       11.43    720 inserted
                                                                  (16.2)
c      SLVT gates to 60 ps of slew, margin 30 ps,      144        108.7     1.50       11.25    736
       return to LVT                                              (11.9)
d      c with an LVT tree                              144        130.6     1.59       11.41    683 inserted
e      c with groups of 18 fF                          172        108.5     1.64       11.39    676
                                                                  (11.9)
f      c with groups of 14 fF                          219        110.8     1.76       11.51    730 inserted
                                                                  (12.9)
g      SLVT gates to 45 ps of slew, 18 fF              172        105.0     1.66       11.40    648
                                                                  (11.9)
j      g with one cell for all copies of a gate        172        106.9     1.65       11.37    641 inserted
                                                                  (17.4)
=====  ==============================================  =========  ========  =========  =======  ==================

(1) Estimated at the clock tree stage against release 1.4's tile at the same stage.

A tree of our own in the tile, a root and one leaf buffer for each group of
gates of like load, was tried on trial e's copies before the builder's tree
was kept: it read 156.1 ps with 34.0 ps of spread at the clock tree stage,
against 154.3 and 12.1 ps for the builder's, because its leaf nets were
longer.

The top took the tile of trial g in every row below. The cluster's mean is
``make clock-budget`` at SS on the flow's extraction of both levels, where
release 1.4's pair reads 263.0 ps (264.0 ps in sign-off).

=====  ==============================================  =====  ========  =========  ========  ===========
trial  top change                                      gates  cluster   clock net  top own   hold cells
                                                              mean      (mW)       (mW)
=====  ==============================================  =====  ========  =========  ========  ===========
1.4    ``ICGx4`` SLVT copies, 16 registers in 20 um    1,295  263.0     8.44       25.29     2,385
g      gates to 45 ps, 18 fF in 30 um                  771    270.1     6.47       23.29     2,651
h      g, the last balance cell sized                  771    269.7     6.45       23.26     2,557
i      h, balance cells only where they bring a        1,176  264.8     7.93       24.78     2,575
       branch nearer, 20 um, LVT leaf buffers
j      i with one cell for all copies of a gate        1,245  not run   not run    not run   2,771 inserted
l      i at 30 um                                      771    262.8     6.37       23.15     2,611
m      i at 24 um (released)                           958    263.6     7.16       23.98     2,175
=====  ==============================================  =====  ========  =========  ========  ===========

A first top on trial e's tile read release 1.4's fast and typical tile views,
because the top's stages stamped the views without building them first.
Commit 050d2f5 makes them prerequisites, and that top's hold figures are left
out.
Trial m went to sign-off as tile route 15 and top route 38.

SLVT data cells
---------------

``make slvt-trace`` traces every SLVT data cell of the routed tile to the
stage that made it SLVT and to the worst setup path through it at SS with
sign-off's parasitics.
In release 1.4 the clock tree stage made 1,135 of the tile's 3,002 SLVT data
cells, 1,034 of them LVT cells moved to SLVT at the same size, to meet its
50 ps margin.
None of the 3,002 sat under 60 ps of slack in the routed tile, and 2,243
could have gone back to LVT with 40 ps kept.
The flat cluster times the tile's own paths as the tile alone does (+67.3 ps
both ways on release 1.4), so the tile's margin is now the flat aim, 30 ps,
and the ECO stage returns SLVT data cells to LVT where 30 ps stays
(constraints notes, Repair margins).

::

  stage            cells  SLVT  share
  8_cts            14415  2194  15.2%
  10_detail_route  14424  2194  15.2%
  11_eco           15054   879   5.8%
  SLVT data cells by the stage that made them SLVT: synthesis 514,
  5_global_place 21, 7_detail_place 48, 8_cts 95, all 678

The clock tree stage of tile route 15 made 95 SLVT data cells, and the ECO
stage returned 1,315 of 1,941 to LVT at 30 ps (the top's 1,023 of 1,088).
The 678 left are on paths under 30 ps once returned: at 0 ps kept, 310 more
could go.
The tile's share is 5.8% (``make check-targets``, taps and fill left out)
against 21.8% in release 1.4 and 11.6% in release 1.3, and the top's 4.9%
against 9.1%.

Hold cells
----------

The tile's 648 hold cells draw 0.058 mW and the top's 2,175 draw 0.160 mW at
TT, under 0.2% of the cluster.
By class on the final layouts (``make hold-cells-tile``, ``make
hold-cells-top``):

============================  ========  ========
class                         1.4       1.5
============================  ========  ========
tile, input port registers    337       317
tile, delay lines             47        69
tile, scan                    248       171
tile, other                   46        91
top, input port registers     793       825
top, register to register     805       395
top, with logic between       320       343
top, scan                     298       281
top, tile terms               84        217
top, other                    85        114
============================  ========  ========

The zero-logic class at the top halved: the top's ECO stage now adds a
balance cell only where it brings a branch nearer its aim and sizes the last
one, so the taps and tile pairs land within 5 ps of the middle of their
windows instead of up to 17 ps past their aims.
The tile terms took 133 more cells, and their capture by copy was not traced.

Before and after
----------------

====================================  ==============  ==============  ==============
figure                                1.3             1.4             1.5
====================================  ==============  ==============  ==============
cluster power, TT, SRAMs once         132.9 mW        141.8 mW        135.4 mW
tile power                            11.42 mW        12.04 mW        11.40 mW
top's own cells                       21.37 mW        25.29 mW        23.98 mW
clock network, tile                   1.47 mW         2.13 mW         1.66 mW
clock network, top                    3.96 mW         8.44 mW         7.16 mW
leakage, cluster at TT                1.09 mW         1.31 mW         1.12 mW
SLVT share, tile                      11.6%           21.8%           5.8%
SLVT share, top                       not read        9.1%            4.9%
gates, tile                           41              285             172
gates, top                            94              1,295           958
insertion SS, cluster mean            339.5 ps        264.0 ps        266.8 ps
insertion SS, tile tree               158.9 ps        105.6 ps        109.1 ps
insertion TT, cluster mean            252.8 ps        214.5 ps        216.7 ps
insertion FF, cluster mean            205.4 ps        189.4 ps        191.3 ps
skew, tile (flat, SS)                 22.8 ps         14.7 ps         13.2 ps
skew, cluster (flat, SS)              59.0 ps         42.1 ps         44.7 ps
hold cells, tile                      827             678             648
hold cells, top                       6,162           2,385           2,175
setup SS / hold FF, tile              +68.4 / +12.0   +67.5 / +12.9   +33.2 / +12.1
setup SS / hold FF, top               +44.3 / +6.5    +43.0 / +4.8    +35.4 / +5.7
setup SS / hold FF, flat              +38.3 / +6.5    +42.6 / +4.8    +21.0 / +5.7
====================================  ==============  ==============  ==============

Slack is in ps, from the whole sign-off runs and ``make flat-timing``.

Misses and what was not checked
-------------------------------

* Cluster power: 135.4 mW against the aim of 132.9 mW. The best trial that
  kept every bound is the released one; trial l reached 134.5 mW with 771
  top gates but gave the top 2,611 hold cells.
* Clock network: 1.66 mW a tile against 1.5 mW, and 7.16 mW at the top
  against 5.0 mW. Three structures were tried in the tile (two-stage LVT
  copies, LVT copies by load, SLVT copies by load at 60 ps and at 45 ps of
  slew) and three group spans at the top. LVT copies met the tile's aim
  (1.43 to 1.45 mW) but put its registers 12 to 16 ps later, which takes
  the cluster's mean over its 270 ps bound. The top's tap trees (3.98 mW of
  SLVT buffers) drive the gates' clock pins, and LVT tap trees were not
  tried.
* Cluster mean insertion: 266.8 ps at SS, within the 270 ps bound, against
  the aim of 260 ps (264.0 ps in release 1.4).
* Flat setup: +21.0 ps against the aim of +30 ps. The worst flat path is
  ``tgt_valid`` into ``u_target_buffer.write_entry[4]``, whose budget counts
  from the cluster's mean arrival while its register sits on the SRAM zone's
  early tap; the top alone reads it 14 ps better, and its return to LVT kept
  30 ps there.
  Both levels alone meet +30 ps (+33.2 and +35.4 ps).
* The tile term hold class grew from 84 to 217 cells; not traced.
* Sign-off reads clock pin slew at TT only (60 ps); the copies are sized
  for 45 ps at SS and no check holds SS.
* LVT tap trees at the top, and the return to LVT after hold repair, were
  not tried.
