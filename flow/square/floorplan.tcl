# SQUARE CLUSTER
# Two columns of three SRAMs set the die's height, and the tiles turn tall and narrow. The derivation is in the
# floorplan notes (Derivative: the square cluster).
set sram_stack       3
set sram_gap_rows    8       ;# halos only, the streams cross the macros on M6 and M7
set spine_rows       194     ;# even, so that the tiles' rows come out odd and their cores even
# The west column faces the west edge, where the ports, the clock feed and its channel are, and the east column
# faces the channel beside the tiles. The two stand back to back, 1 um apart.
set sram_zone        {18.0 SRAM 1.0 SRAM 18.0}
# Each list buffer has one macro in each column. Clock pins, at a macro's north-west corner in R0, face the spine
# in the north row.
set sram_columns     {{{0 MX} {2 R0} {4 R0}} {{1 R180} {3 MY} {5 MY}}}
set aspect_range     {0.9 1.1}
