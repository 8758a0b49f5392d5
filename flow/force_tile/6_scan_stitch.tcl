source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
open_stage 5_global_place

# CHAINS
set flops [scan_flops]
set chains [scan_order_by_clock_gate $flops $scan_chains 10.0]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] > $scan_max_flops} {
    error "scan: chain $chain holds [llength $members] flops, more than $scan_max_flops"
  }
  scan_stitch_chain "scan_in\[$chain\]" $members "scan_out\[$chain\]"
  puts "scan: chain $chain holds [llength $members] flops"
}

# CHECKS
estimate_parasitics -placement
check_constraints_complete
check_supplies_connected
check_macros_legal

save_stage 6_scan_stitch
write_verilog $results_dir/6_scan_stitch.v
