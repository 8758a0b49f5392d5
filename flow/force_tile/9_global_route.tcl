source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
open_layout $route_dir/8_cts.odb

# GLOBAL ROUTE
# Signals stay on M2 to M5, with M1 only inside the cells, because the top keeps M6 and up over the tiles.
set reports $route_dir/reports
file mkdir $reports
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -verbose
estimate_parasitics -global_routing
report_stage 9_global_route_before_repair $reports/9_before_repair.rpt

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# FINAL GUIDES
# A full route of the repaired placement gives the guides and the congestion figures that detailed routing starts from.
global_route -verbose -congestion_report_file $reports/9_congestion.rpt -guide_file $route_dir/9_global_route.guide
estimate_parasitics -global_routing

# CHECKS
check_constraints_complete
check_supplies_connected
check_slvt_share $slvt_limit

# REPORTS
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/9_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/9_hold.rpt
report_stage 9_global_route $reports/9_summary.rpt

save_layout $route_dir/9_global_route
