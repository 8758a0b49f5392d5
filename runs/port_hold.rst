Minimum input delays of the tile
================================

Tile route 6 carried 1,480 hold cells, 447 of them in front of registers that take a spine input straight from
its pin.
The tile's constraints gave every spine input ``-min 0`` against the mean clock of its flops, so hold repair
padded those paths as if the data could change right at the edge.
In the cluster the data comes from a column register of the top and cannot change before its clock to output
and the wire, shifted by how far the top clocks that register from the tile.

We measured that relation on the release 1.0 layouts (tile route 6, top route 7) with ``make port-budget`` and
set each group's ``-min`` to its earliest arrival at FF less 10 ps.
The derivation and its figures are in the constraints notes (Tile minimum delays).
The ``src_*`` group keeps 0, because the pins of ``u_tile_n3`` arrive only 2.1 ps after the mean of that
tile's flops, and the ``term_*`` outputs keep 0, because the top captures them later than the tile alone
assumes.

==============  =================
group           ``-min`` now
==============  =================
``rst_n``       5 ps
``src_*``       0
``tgt_*``       6 ps
``pass_start``  8 ps
``cfg_*``       2 ps
==============  =================

The tile was then rebuilt with ``make finish-tile views-tile`` (tile route 7), run through sign-off's slack,
electrical and constraint checks, and the top was rebuilt on the new views with ``make finish-top views-top``
(top route 8), run through sign-off's slack and electrical checks.
Both levels' flows ran at 4 threads with the constraints of commit 47bf87e, and the flat timing check
read the netlists and parasitics of those two sign-off runs.
The hold cells are counted by ``make hold-cells-tile`` (``scripts/hold_cells.tcl``), which follows each chain
of cells named ``hold*`` to the pin it pads and back to its driver.

Results
-------

==================================  ===================  ===================
figure                              tile 6, top 7        tile 7, top 8
==================================  ===================  ===================
tile hold cells                     1,480                1,412
on input port registers             447                  379
on delay lines                      795                  796
on scan inputs                      146                  147
other                               92                   90
tile cells                          15,990               15,922
tile setup WNS, SS (sign-off)       +58.1 ps             +58.2 ps
tile hold WNS, FF (sign-off)        +11.7 ps             +11.7 ps
top hold cells (flow)               4,130                4,153
top hold cells at tile pins         144                  149
top setup WNS, SS (sign-off)        +122.2 ps            +132.4 ps
top hold WNS, FF (sign-off)         +9.1 ps              +9.8 ps
flat hold WNS, FF, func and shift   +9.2 ps              +9.7 ps
flat hold WNS, SS, func and shift   +29.5 ps             +29.5 ps
flat setup WNS, SS, func            +58.0 ps             +58.1 ps
==================================  ===================  ===================

Of the input port registers, ``target_position_s1`` went from 177 to 111 hold cells and ``softening_q``
from 25 to 23.
``source_position_q`` and ``source_mass_q`` stayed at 192 and 35 (191 and 36 before), as their group keeps 0.
The eight copies carry 544 fewer hold cells, and the top has 5 more at the tile's pins, so it did not have to
make up for the tile's loss.
The rest of the top's change (23 hold cells in all, and 10 ps more setup slack) comes from its repair running
again on the new views, with its own constraints unchanged.

Lines from the runs::

  hold cells force_tile.odb: 1412, input port registers 379, delay lines 796, scan 147, block pins 0, other 90
  PASS  slack        30 of 30 items passed, 59 s
  PASS  sdc          20 of 20 items passed, 164 s
  figures: period_ns=1 setup_slack_ns=0.05823 hold_slack_ns=0.01167
  flat timing hold  func  FF  WNS       9.7 ps  TNS         0.0 ps  0 failing endpoints
  flat timing hold  shift FF  WNS       9.7 ps  TNS         0.0 ps  0 failing endpoints
  flat-timing PASS

On the rebuilt layouts ``make port-budget`` gives these earliest arrivals at FF, each still at least its
group's ``-min``, and a hold slack growth that stays positive at every pin under the new constraints::

         group       pins  arrival - mean (min, 10%, median)   slack growth (min, 10%, median)     hold slack
  input  rst_n          8     22.6    22.6    27.3 ps             32.3    32.3    37.3 ps             49.8 ps
  input  src          944      2.0     9.1    12.0 ps             10.6    22.3    26.0 ps             31.1 ps
  input  tgt          776     15.9    20.4    26.2 ps             24.7    30.8    36.2 ps             46.1 ps
  input  pass_start     8     21.8    21.8    27.2 ps             28.8    28.8    36.9 ps             46.8 ps
  input  cfg          280     11.9    18.5    27.1 ps             24.2    33.3    43.0 ps             46.8 ps
  output term        1288  -                                     -14.8   -10.7    -7.4 ps             19.3 ps

The gain is small because the margin leaves little of the measured arrival, and most of the input port cells
sit on ``src_*``, whose earliest pins leave nothing.
The outline closure record counted 345 such cells on tile route 5, and by this script's rule tile route 6 has 447.

Not run
-------

* No whole sign-off ran on tile route 7 or top route 8: only the checks named above.
  Equivalence, DRC, power and the rest stand on release 1.0.
* Of the project's own checks only ``flat-timing`` ran.
  Clock report, scan shift, latency and the targets were not run on the new layouts.
* The term outputs are checked in the tile alone against a budget that is 15 ps more lenient than the
  cluster at FF.
  The top's own hold check and the flat check cover them, but the tile's output budget was not changed.
