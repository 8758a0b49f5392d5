Top clock tree, routing and GDS
===============================

The top at V = 10 (24,259 synthesized cells, 11,413 flops) went from its
placement through the clock tree, global and detailed routing, one ECO round
on extracted wires, fill, the GDS merge with the tile and the hand-off
views.
It ran against the routed tile's views, whose slow Liberty gives a tree of
167.1 ps at 30 ps of slew.
From floorplan to GDS and views the flow takes about two minutes on
4 threads.
Slack below is the flow's own, on estimated and then global-route wires,
setup at SS and hold at SS and FF.

Scan chains at placement
------------------------

The floorplan check had found 2,919 of 10,569 flops off the chains.
Repair had cut the wires between the edge scan ports and the chains (250 to
350 um) into seven or eight small buffers, one stop more than the check
follows, and a band sweep had started some chains at the far end of their
group.
The chains now run in a U from their group's west end to the tile, and each
scan port wire has a BUFx8 every 90 um under ``dont_touch``::

    scan: 109 repeaters on the scan port wires
    scan flops off chains        0 of 11413     0                        ok
    check_floorplan: 0 failures

After the third sign-off run the chains were turned round, so that each
passes its tile first and the top's flops after it (top_signoff.rst).
They now start and end at their group's east end, and 133 repeaters sit on
the scan input wires to the tiles, the scan output wires and the eight tile
scan outputs that lie more than 90 um from their group.

Clock tree
----------

The trunk (feed, driver, six taps) is placed by the stage and kept by
``dont_touch``, and the tree builder runs on the whole clock.
Run on the tap nets alone, it left the gated branches unbalanced (392 ps
between the earliest and latest register at SS), so that was dropped.

========================================  ==========  ==========  ==========
figure at SS, flow estimate                8_cts       9 (route)   11 (ECO)
========================================  ==========  ==========  ==========
clk registers, mean arrival                429.6 ps    379.9 ps    353.0 ps
clk register spread, derates included      65.2 ps     63.5 ps     55.2 ps
ring_clk register spread                   3.0 ps      3.7 ps      3.4 ps
setup WNS, SS                              +33.8 ps    +104.1 ps   +120.2 ps
hold WNS, SS                               +6.9 ps     +16.0 ps    +18.4 ps
hold WNS, FF                               +3.9 ps     +10.0 ps    +10.1 ps
SLVT share                                 0.5%        1.9%        1.1%
cells                                      50,433      57,261      55,635
========================================  ==========  ==========  ==========

Utilization stays at 61 to 62% of the core, macros included.
The figures are those of the layout of the third sign-off run.

The tile pins were aimed at 256.3 ps, the registers' mean less the tile's
tree, and two of them took one delay buffer::

    clock: registers at 423.3 ps on average at SS, tile tree 167.1 ps, tile pins aimed at 256.3 ps
    clock: u_tile_n1/clk at 256.1 ps after 1 delay cells

Global and detailed route
-------------------------

The global route uses about 8% of the tracks on M2 to M7, and its tightest
gcell is not in the spine.
It ends 3 tracks over on 3 gcell edges, and the tightest area, from
(70.7, 0.0) to (73.0, 2.3) um, is filled to 107% of what detailed routing
can take; no part of the die is above 100% on average.

Detailed routing and the ECO's reroute end with no violation, and the
check with fill finds none either.
The trunk's spacing rule holds, but the router tapers a double width on M6
and M7, whose width table has no such width, so the rule keeps the spacing
alone.

Fixes after the first whole sign-off
------------------------------------

The first whole run failed on the items below.
Each cause was fixed in the flow or the configuration, and the layout was
rebuilt from the grid.

* Five SRAM clock pins hung on tree leaves behind clock gates, because the
  stage took any leaf that drives flops, so the final netlist's workload
  failed (gatesim, power, ir) and their clock pins differed (equiv, rtl).
  Each SRAM now gets a BUFx4 of its own, fed from a tree net that reaches
  ``clk`` without a gate.
* 115 clock pins were over 60 ps of slew at TT (worst 110.3 ps), on leaves
  that also drove an SRAM's 25 fF.
  The new SRAM buffers take that load off the leaves (worst 29.6 ps by the
  flow).
* M6.W.2 (166 markers in the sampled windows) on the 1 um tall M6 pads of
  the via stacks under the tile rows' M8 straps.
  The stacks are held to six rows of cuts, and the tallest pad is 0.444 um.
* 25 unread input bits, the reserved fields of the source and target
  words, are listed under ``[[allow]]``.
* The tiles' scan inputs, rewired by the stitching, are listed with the
  inserted scan ports.

Before that run, the slack and electrical run had found ``rst_n`` and
``tgt_valid`` meeting logic without a buffer, and the second whole run
found ``tgt_ready``.
A port whose net meets logic directly now gets a BUFx4 at the end of each
repairing stage.
