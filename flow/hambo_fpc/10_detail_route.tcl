source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
open_layout $route_dir/9_global_route.odb
set_propagated_clock [all_clocks]
set reports $route_dir/reports
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# DETAILED ROUTE
# The guides are made again from the placement of the last stage, which is unchanged.
global_route -congestion_report_file $reports/10_congestion.rpt
detailed_route -output_drc $reports/10_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -verbose 1

# CHECKS
check_supplies_connected
drt::check_drc -output_file $reports/10_check_drc.rpt

save_layout $route_dir/10_detail_route
