source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
open_layout $final_dir/$design_name.odb
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
set block [ord::get_db_block]

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${name}\$_DFF*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# THE FLAG AND ITS OLD DRIVER
# Release 1.1 registers square_present_s7 | softening_present into sum_present_s8. Synthesis made that an OR of
# two inverter outputs, one of them the square flag's QN inverted, which is square_present_s7 itself.
set flag [find_register sum_present_s8]
set flag_input [$flag findITerm D]
set old_net [$flag_input getNet]
set old_gate [[$old_net getFirstOutput] getInst]
if {![string match OR2* [[$old_gate getMaster] getName]]} {
  error "eco: sum_present_s8 is driven by [[$old_gate getMaster] getName], not by an OR2"
}

set square [find_register square_present_s7]
set square_inverted [[$square findITerm QN] getNet]
set new_net {}
foreach iterm [$old_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inverter [$driver getInst]
  if {![string match INV* [[$inverter getMaster] getName]]} continue
  if {[[$inverter findITerm A] getNet] eq $square_inverted} {
    lappend new_net [$iterm getNet]
  }
}
if {[llength $new_net] != 1} {
  error "eco: [llength $new_net] inputs of [$old_gate getName] carry square_present_s7"
}
set new_driver [[$new_net getFirstOutput] getInst]
puts "eco: [$flag getName] D moves from [$old_net getName] ([$old_gate getName]) to [$new_net getName]"
set handle [open $reports/eco_change.txt w]
puts $handle "instances [$flag getName],[$new_driver getName],[$old_gate getName]"
puts $handle "nets [$new_net getName],[$old_net getName]"
close $handle

# REWIRE
# The flag's D pin moves to the square flag's net. The OR gate keeps its place and inputs, with no load, so the
# base layers stay as they are. Only the two nets lose their wires and are routed again.
global_route -start_incremental
$flag_input disconnect
$flag_input connect $new_net
foreach net [list $old_net $new_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas
if {[file size $reports/eco_drc.rpt] > 0} {
  error "eco: the router left markers, listed in $reports/eco_drc.rpt"
}

# CHECKS
check_routed_layout $reports/eco_check.rpt
if {[file size $reports/eco_check.rpt] > 0} {
  error "eco: the router's checker found markers, listed in $reports/eco_check.rpt"
}
check_constraints_complete
check_supplies_connected

# FINAL VIEWS
save_layout $eco_dir/$design_name
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_master] $eco_dir/$design_name.v

# TIMING ON EXTRACTED WIRES
read_extracted $eco_dir/$design_name.spef
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.rpt
report_checks -path_delay min -scenes FF -to [$flag getName]/D -format full_clock_expanded > $reports/eco_flag_hold.rpt
report_checks -path_delay max -scenes SS -to [$flag getName]/D -format full_clock_expanded > $reports/eco_flag_setup.rpt
report_stage eco_coincident $reports/eco_summary.rpt
