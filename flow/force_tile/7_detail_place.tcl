source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
open_stage 6_scan_stitch
set_routing_layers -signal $min_layer-$max_layer

# PORT BUFFERS AND DESIGN RULES
# Every switching port gets a buffer of its own. Repair then buffers the scan enable and other wide nets.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# SETUP REPAIR
# Clocks are still ideal, so this repairs only the data paths; hold waits for the clock tree.
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints_complete
check_supplies_connected
check_slvt_share $slvt_limit
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
set reports $results_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/7_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/7_hold.rpt
report_design_area > $reports/7_area.rpt
with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
}
puts $summary
set summary_file [open $reports/7_summary.rpt w]
puts $summary_file $summary
close $summary_file

save_stage 7_detail_place
