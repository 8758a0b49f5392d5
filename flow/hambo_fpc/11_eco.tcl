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
# Extraction reaches the timer only through a parasitics file, so it is written and read back; without that,
# repair saw the placement estimate and read 177 ps of slew where sign-off read 437 ps.
read_extracted $route_dir/10_detail_route.spef
global_route -start_incremental

# EARLY GATED BRANCHES
# The tree builder balances a gated branch against the rest only coarsely, and on the routed wires the source
# buffer's capture registers came some 30 ps before the registers' mean and set the cluster's skew 1 to 2 ps
# over its 60 ps, which the placement estimate did not show. A gate whose registers come more than gate_balance
# before the registers' mean gets delay cells in front of its clock pin until they come within it.
set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }
proc branch_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pins {*}[branch_pins [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [escaped [$inst getName]]/CLK
    }
  }
  return $pins
}
proc branch_mean {pins} {
  set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] &&
      [get_full_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins [branch_pins [[$inst findITerm GCLK] getNet]]
  if {![llength $pins]} continue
  set start [branch_mean $pins]
  set added 0
  while {[branch_mean $pins] < $register_mean - $gate_balance && $added < 4} {
    lassign [[$inst findITerm CLK] getAvgXY] - x y
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [escaped [$inst getName]]/CLK] \
      -location [list [um $x] [um $y]] -buffer_name clk_delay -net_name clk_delay_wire
    estimate_parasitics -placement
    read_spef $route_dir/10_detail_route.spef
    incr added
  }
  if {$added} {
    puts [format "clock: %s from %.1f to %.1f ps after %d delay cells, registers' mean %.1f ps" [$inst getName] \
      $start [branch_mean $pins] $added $register_mean]
  }
}
repair_design
# Setup repair runs only if a path is under the margin. On a layout that met the margin by 57 ps it still
# resized 3,116 cells and added 338 buffers, for slack that no path needed.
set worst [tcl::mathfunc::min {*}[lmap scene {SS FF SS_shift FF_shift} { worst_slack -max -scene $scene }]]
if {$worst < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_hold $hold_margin

# DELAY CELLS IN FRONT OF SRAM PAIRS
# A delay cell drives like the smallest inverter. Where hold repair hangs one on a write data bit that runs on to
# two SRAMs, sign-off read 437 ps of slew at its output against 320 (the flow's own extraction read 177), and a
# second round of repair_design took the hold slack back. A buffer after such a cell drives the wire instead.
proc pin_name {iterm} {
  return [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set hold_drive_cell BUFx2_ASAP7_75t_L   ;# the slowest buffer that drives the pair, to keep the hold delay
set driven 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set macro_pins [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? [pin_name $iterm] : [continue]}
  }]
  if {[llength $macro_pins] < 2} continue
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}
  }]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $hold_drive_cell -load_pins [get_pins $loads] -location [list [um $x] [um $y]] \
    -buffer_name hold_drive -net_name hold_drive_wire
  incr driven
}
puts "eco: $driven delay cells in front of SRAM pairs get a buffer"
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
read_extracted $route_dir/11_eco.spef
report_check_types -max_slew -max_capacitance -violators > $reports/11_electrical.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/11_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/11_hold.rpt
report_stage 11_eco $reports/11_summary.rpt
