Grid-only drop of the top
=========================

The M8 and M9 straps were sized from a drop run of the grid alone
(flow/hambo_fpc/grid_drop.tcl), before any cell was placed.
Every row was filled with decap cells and every instance drew 3.6 W/mm2 over
its area, the tile's density, spread over the whole die.
The bumps were the only sources, VDD and VSS each on a 40 um grid.

Sweep
-----

The sweep ran on the first floorplan, with a stand-in tile of 66.1 x 84.24 um
and a 20.25 um spine, 416 x 188.7 um in all.
Each figure is the worst pin of the net, tiles included.

========  ========  ==========  ======  ======
M9 width  M8 width  M8 pitch    VDD     VSS
========  ========  ==========  ======  ======
2.0       1.0       12          1.03%   1.53%
1.0       1.0       12          1.10%   1.75%
3.0       1.0       12          0.97%   1.39%
2.0       0.5       12          1.60%   2.11%
2.0       1.6       12          0.80%   1.27%
2.0       1.0       8           0.91%   1.22%
2.0       1.0       16          2.88%   1.90%
1.0       0.5       12          1.75%   2.56%
========  ========  ==========  ======  ======

M8 sets the drop more than M9, because it carries the current sideways from
the M9 straps to the via stacks.
We took M9 at 2.0 um and M8 at 1.0 um on an 8 um pitch: it halves the budget
of 2.5%, and the 8 um pitch puts the tile's supply points 8 um apart along
each of its M5 straps, which the tile's own share of 0.5% needs.
A wider M8 would cost M6 tracks over the tiles for little gain.

Two layouts were dropped on the way:

* A bump grid shifted by 10 um from the die centre gave 2.07% and 4.18%,
  because pads that crossed the die edge were then left out.
  Bumps are now counted when their centre lies over the die.
* A single M8 strap a net in the spine, 6 um from the axis, left 15 mV on the
  far rows of the spine, because the spine's M5 straps then fed 16 um of
  rows from one end.
  The spine now has its own bands of M8 from the axis outwards.

Result on the current floorplan
-------------------------------

With the tile outline of the tile flow (65.07 x 60.48 um) the die is
411.588 x 188.730 um and the spine 67.77 um, and the same straps give:

==========  =========  =========
pins        VDD        VSS
==========  =========  =========
cells       0.94%      0.98%
SRAMs       0.39%      0.92%
tiles       6.68%      6.71%
==========  =========  =========

From grid_drop.log::

    grid-only load 271.6 mW over 125873 instances
    grid-only drop VDD cells   6.61 mV  0.94%
    grid-only drop VSS cells   6.85 mV  0.98%
    grid-only drop VDD tiles  46.76 mV  6.68%

The tiles' figure is that of the single node at each tile's centre on which
the analysis hangs the tile's current.
With the tiles' power set to zero that node reads 0.20%, the cells beside the
south tile row's pin edge read 3.2 mV instead of 3.8 mV, and the worst cell
is unchanged, so the grid itself carries the tiles' current well.
Whether sign-off reads the tiles the same way is not known yet, and must be
seen in its first ir check of the top.
The analysis used the platform's resistances, with 8.4e-3 and 8.9e-3 ohm/um
set for M8 and M9; sign-off takes M9 at 0.4 ohm a square, about 12% above.
