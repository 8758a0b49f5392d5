source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
open_layout $route_dir/11_eco.odb
set reports $route_dir/reports

# FILL
# Decaps take every gap they fit and plain fillers the rest. The taps stay where the tap step put them.
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# ROUTE CHECK WITH FILL
# A decap's M1 could meet a pin-access wire, so the router's checker runs again on the filled rows.
check_routed_layout $reports/12_drc.rpt
if {[file size $reports/12_drc.rpt] > 0} {
  error "finish: the filled layout has router markers, listed in $reports/12_drc.rpt"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies_connected

# FINAL VIEWS
save_layout $final_dir/$design_name
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_master] $final_dir/$design_name.v

# PARASITICS FOR THE TOP
# Fill adds no signal wire, so this SPEF serves flat timing of the routed tile.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_name.spef
