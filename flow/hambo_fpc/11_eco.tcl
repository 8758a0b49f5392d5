source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/hambo_fpc/ports.tcl
open_layout $route_dir/10_detail_route.odb
repair_to_limits
set_propagated_clock [all_clocks]
set reports $route_dir/reports
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# REPAIR ON EXTRACTED WIRES
# Repair reads the routed parasitics. Only new and resized cells move, and only their nets are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
global_route -start_incremental
repair_design
# Setup repair runs only if a path is under the margin. On a layout that met the margin by 57 ps it still
# resized 3,116 cells and added 338 buffers, for slack that no path needed.
set worst [tcl::mathfunc::min {*}[lmap scene {SS FF SS_shift FF_shift} { worst_slack -max -scene $scene }]]
if {$worst < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_hold $hold_margin
buffer_bare_ports $port_buffer_cell
detailed_placement
check_placement -verbose
global_route -end_incremental

# ROUTE THE CHANGES
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $reports/11_drc.rpt -verbose 1
check_antennas

# CHECKS
check_supplies_connected
check_slvt_share $slvt_limit

save_layout $route_dir/11_eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/11_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/11_hold.rpt
report_stage 11_eco $reports/11_summary.rpt
