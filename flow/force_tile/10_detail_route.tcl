source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
open_layout $route_dir/9_global_route.odb
set reports $route_dir/reports

# GLOBAL ROUTE
# The guides are made again from the saved placement, with the settings of the global route stage.
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $reports/10_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas

# The router's patches are lost in extraction, so the database is written before it.
save_layout $route_dir/10_detail_route

# TIMING ON EXTRACTED WIRES
read_extracted $route_dir/10_detail_route.spef
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/10_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/10_hold.rpt
report_stage 10_detail_route $reports/10_summary.rpt
