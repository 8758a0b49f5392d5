# SQUARE TOP
# Both SRAM columns cover the spine's axis, so the SRAM zone's tap stands in the west channel.
set zone_tap_share 0.125
