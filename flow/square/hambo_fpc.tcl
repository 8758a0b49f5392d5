# SQUARE TOP
# Both SRAM columns cover the spine's axis, so the SRAM zone's tap stands in the west channel.
set zone_tap_share 0.125

# The rows stop 1.35 um from each SRAM, so that the gaps between the macros of a column (2.376 and 2.64 um) hold no
# rows. With rows there, the grid put a 0.5 um M8 strap into each gap, too near the tile rows' bands.
set sram_halo_y    1.35

# The flat cluster reads a stream input about 10 ps worse than the top alone, because the tiles' later registers
# move the mean arrival from which the port budgets count, so repair keeps 40 ps at the top alone. Only some 30
# endpoints of the first layout stood under that.
set setup_margin   40
set lvt_margin     40

# The SRAM zone's east channel hangs on column 0's tap, 36 um west of it, and its registers come up to 25 ps before
# the tap's mean, which set the flat cluster's skew at 50.2 ps. The column taps are aimed 10 ps before the aim
# instead of 15 ps. Bounding the tree builder at 20 ps instead took the skew to 44.6 ps but the top's hold cells
# from 1,817 to 2,520.
set column_lead    10

# The bumps sit 8 um west and 10 um south of the die's centre, where 42 VSS bumps fall on the die against 36 with a
# VDD bump over the centre, which left the tiles' VSS at 2.09% in sign-off's drop analysis. The M9 straps stay
# where they were, since 8 um is their pitch.
set bump_offset    {-8.0 -10.0}
