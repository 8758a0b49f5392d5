source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/hambo_fpc/ports.tcl
open_layout $route_dir/8_cts.odb
repair_to_limits
set_propagated_clock [all_clocks]
set reports $route_dir/reports

# LAYERS
# Signals and clocks route on M2 to M7, and M8 and M9 carry the power grid alone.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# GLOBAL ROUTE
global_route -congestion_report_file $reports/9_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# REPAIR ON THE ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports $port_buffer_cell
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# CHECKS
check_placement -verbose
check_supplies_connected
check_slvt_share $slvt_limit

# REPORTS
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/9_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/9_hold.rpt
report_stage 9_global_route $reports/9_summary.rpt

save_layout $route_dir/9_global_route
