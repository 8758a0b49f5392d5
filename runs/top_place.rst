First placements of the top
===========================

Both runs used the first synthesized top (24,378 cells, 10,557 flops,
4,396 um2 of cells), and a timing view of the tile that is a stand-in:
every tile port registered, 60 ps clock to output and 40 ps setup at SS.
Slack is at SS with ideal clocks, before the clock tree.

Run 1: stand-in tile of 66.1 x 84.24 um
---------------------------------------

The die was 416.07 x 188.73 um with a 20.25 um spine.
Global placement ended at an overflow of 0.0996 and repair left clk with
101.6 ps of slack on the tree's second level.
The worst path of the run was from ``ring_rst_n`` to ``ring_out_mark``, at
-7,373 ps, under the constraints of the day, which bounded the reset input
by 1 ns to an output with 8 ns of output delay.
The constraints have since been changed and the path now meets.

Run 2: tile outline of the tile flow
------------------------------------

The tile flow's first placement gave a tile of 65.07 x 60.48 um, so the SRAM
columns now set the die height and the spine grew to 67.77 um
(die 411.588 x 188.730 um).
The chains are cut by side and column, so each of the 32 tile chains gets
312 to 339 top flops in front of its tile, and the ring chain holds 224.

From 7_detail_place.log::

    worst slack max 47.12
    tns max 0.00
    g_column[2].u_column.sum[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.25  900.13   47.12 (MET)

==========================  =========  =========
figure                      run 1      run 2
==========================  =========  =========
cells placed                28,996     27,724
cell area (um2)             5,596      5,497
clk WNS (ps)                +101.6     +47.1
global placement overflow   0.0996     0.0994
==========================  =========  =========

The worst paths of run 2 are the column adders' 41-bit sums in
``g_column[k].u_column``, about 900 ps from the registered south terms.
They are the first to watch once the tile's real views arrive.
The floorplan check passed on run 2 (33 chains, the longest 1,136 flops with
the tile's chain), and failed as it should on a copy of its DEF with one
source SRAM turned from MY to R0::

    u_source_buffer.u_list0_even.u_macro is R0, expected MY
    macros misoriented           1              0                        FAIL

Not run: the clock tree, global routing and its congestion map, and timing
with the tile's own Liberty.
