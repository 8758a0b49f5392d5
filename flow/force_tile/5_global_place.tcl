source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
open_stage 4_scan_swap

# GLOBAL PLACEMENT
set_routing_layers -signal $min_layer-$max_layer
place_global $place_seed -density $place_density -timing_driven

# CHECKS
estimate_parasitics -placement
# Scan inputs of the flops stay open until the chains are stitched after this stage.
check_constraints_complete 1
check_supplies_connected
check_macros_legal

save_stage 5_global_place
