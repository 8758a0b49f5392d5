source flow/force_tile/config.tcl
source flow/common/setup.tcl
open_stage 1_floorplan

# TAPS
# The kit allows 30 um from any cell to a tap, so every row gets one at each end and every 25 um.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

save_stage 2_taps
