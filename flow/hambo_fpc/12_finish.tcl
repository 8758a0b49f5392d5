source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
open_layout $route_dir/11_eco.odb
set reports $route_dir/reports

# FILL
# Decaps take every gap they fit and plain fillers the rest.
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# ROUTE CHECK WITH FILL
check_routed_layout $reports/12_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies_connected
check_macros_legal

# FINAL VIEWS
save_layout $final_dir/$design_name
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_master] $final_dir/$design_name.v
