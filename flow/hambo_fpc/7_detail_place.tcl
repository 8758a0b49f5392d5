source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/hambo_fpc/ports.tcl
open_stage 6_scan_stitch SS [list $sram_lib $tile_lib]
repair_to_limits
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# PORT BUFFERS
buffer_bare_ports $port_buffer_cell
detailed_placement

# CHECKS
estimate_parasitics -placement
check_supplies_connected
check_macros_legal

# REPORTS
report_worst_slack -max
report_tns
foreach clock {clk ring_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -format end
}
report_checks -path_delay max -path_group clk -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 3 -format end
report_design_area

save_stage 7_detail_place
