source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
open_stage 4_scan_swap SS [list $sram_lib $tile_lib]

# GLOBAL PLACEMENT
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -density $place_density -timing_driven -random_seed $place_seed

# CHECKS
estimate_parasitics -placement
check_constraints_complete 1
check_supplies_connected
check_macros_legal

save_stage 5_global_place
