source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
open_layout $route_dir/10_detail_route.odb
set reports $route_dir/reports
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# REPAIR ON EXTRACTED WIRES
# Repair reads the routed stage's parasitics. Only new and resized cells move, and only their nets are routed again.
read_spef $route_dir/10_detail_route.spef
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
return_to_lvt $setup_margin
# Hold is repaired here alone, on the extracted wires. The estimates of the tree and global route stages price
# the clock's long wires too high, and padded paths there that met hold once routed.
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# ROUTE THE CHANGES
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $reports/11_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas
if {[file size $reports/11_drc.rpt] > 0} {
  error "eco: the router left markers, listed in $reports/11_drc.rpt"
}

# CHECKS
check_constraints_complete
check_supplies_connected
check_slvt_share $slvt_limit

save_layout $route_dir/11_eco

# TIMING ON EXTRACTED WIRES
read_extracted $route_dir/11_eco.spef
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/11_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/11_hold.rpt
report_stage 11_eco $reports/11_summary.rpt
