source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/hambo_fpc/ports.tcl
source flow/hambo_fpc/clock.tcl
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

# BALANCE ON THE ROUTED WIRES
# The placement estimate prices the trunk's long wires far above their extraction, and the tree builder balances
# each tap's tree alone, so the branches land apart on the routed wires. The tile pairs far along the trunk come
# last, and cells can only delay a branch, so the latest tile pair sets a common aim. Every branch that comes more
# than its step before its aim gets cells until it comes within: a tile pair by copies of its driver in front of
# its pins (its registers count the tile's own tree), a tap by copies of the tap cell below its output, and an
# SRAM by delay cells behind its stub, placed at the SRAM's buffer. A column's tap is aimed column_lead before the
# aim, so that the column's term registers do not come after the tiles' registers that feed them, the SRAM zone's
# tap sram_zone_lead before it for the hold of the stream inputs, and each SRAM sram_clock_lead before it for the
# hold of its own inputs. Gates are left as they are, because a delay cell in front of one adds a level to its
# registers' clock and moves its enable's hold.
set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? "[escaped [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" : [continue]}
  }]
}
proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}
proc pad_branch {name net pins offset aim step location cell {sizes {}}} {
  global route_dir
  set start [expr {[mean_arrival $pins] + $offset}]
  set added 0
  set middle [expr {$aim - $step / 2.0}]
  set delta 18.0
  while {[mean_arrival $pins] + $offset < $aim - $step && $middle - [mean_arrival $pins] - $offset > $delta / 2.0 &&
         $added < 12} {
    set before [mean_arrival $pins]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [loads_of $net]] -location $location \
      -buffer_name clk_delay -net_name clk_delay_wire
    estimate_parasitics -placement
    read_spef $route_dir/10_detail_route.spef
    set delta [expr {[mean_arrival $pins] - $before}]
    incr added
  }

  # One cell moves a branch by some 20 ps, more than the step. A cell goes in only if it brings the branch nearer
  # the middle of its window, and the last one takes the size of sizes that lands the branch nearest that middle.
  if {$added > 0 && [llength $sizes]} {
    set last [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getInst]
    set best [[$last getMaster] getName]
    set best_error [expr {abs([mean_arrival $pins] + $offset - $middle)}]
    foreach size $sizes {
      if {$size eq $best} continue
      replace_cell [get_cells [escaped [$last getName]]] $size
      estimate_parasitics -placement
      read_spef $route_dir/10_detail_route.spef
      set error [expr {abs([mean_arrival $pins] + $offset - $middle)}]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    replace_cell [get_cells [escaped [$last getName]]] $best
    puts [format "clock: %s takes %s last, %.1f ps from the middle of its window" $name $best $best_error]
    estimate_parasitics -placement
    read_spef $route_dir/10_detail_route.spef
  }
  puts [format "clock: %s from %.1f to %.1f ps after %d cells, aim %.1f ps" $name $start \
    [expr {[mean_arrival $pins] + $offset}] $added [expr {$aim - $step}]]
  return $added
}

set tile_tree [tile_tree_delay]
set tile_drivers [lmap inst [$block getInsts] {
  expr {[string match clk_tile_driver_* [$inst getName]] ? $inst : [continue]}
}]
set aim 0.0
foreach inst $tile_drivers {
  set aim [expr {max($aim, [mean_arrival [loads_of [[$inst findITerm Y] getNet]]] + $tile_tree)}]
}
puts [format "clock: aim %.1f ps, the latest tile pair with a tile tree of %.1f ps" $aim $tile_tree]

set padded 0
foreach inst $tile_drivers {
  set net [[$inst findITerm Y] getNet]
  $net setDoNotTouch 0
  incr padded [pad_branch [$inst getName] $net [loads_of $net] $tile_tree $aim $tap_balance [location_of $inst] \
    $tile_driver_cell $pad_sizes]
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
set taps [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clk_tap_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
foreach name $taps {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  set pins [registers_below $net]
  if {![llength $pins]} continue
  set lead $column_lead
  if {$name eq [lindex $taps 0]} { set lead $sram_zone_lead }
  if {$name eq [lindex $taps end]} { set lead 0 }
  incr padded [pad_branch $name $net $pins $lead $aim $tap_balance [location_of $inst] $tap_cell $pad_sizes]
}
foreach inst [$block getInsts] {
  if {![string match clk_sram_stub_* [$inst getName]]} continue
  set buffer [$block findInst [string map {_stub {}} [$inst getName]]]
  incr padded [pad_branch [$inst getName] [[$inst findITerm Y] getNet] [loads_of [[$buffer findITerm Y] getNet]] \
    $sram_clock_lead $aim $sram_balance [location_of $buffer] $clock_delay_cell]
}
puts "clock: $padded delay cells to balance the tree"
repair_design
# Setup repair runs only if a path is under the margin. On a layout that met the margin by 57 ps it still
# resized 3,116 cells and added 338 buffers, for slack that no path needed.
set worst [tcl::mathfunc::min {*}[lmap scene {SS FF SS_shift FF_shift} { worst_slack -max -scene $scene }]]
if {$worst < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
return_to_lvt $lvt_margin
# Hold is repaired here alone, on the extracted wires. The estimates of the tree and global route stages price
# the clock's long wires too high, and padded paths there that met hold once routed.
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

# HOLD ON THE ROUTED REPAIR
# Repair times its own cells on estimated wires. Once they are routed, endpoints beside them can come out under the
# margin, such as SRAM write data pins whose driver also feeds a padded pin (run record "Hold cells at the tops").
# Hold is therefore repaired once more on the extracted wires of the routed repair, and only the cells that it adds
# or resizes are placed and routed again.
proc hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}
read_extracted $route_dir/11_eco_first.spef
set first_round [hold_cell_count]
global_route -start_incremental
repair_hold $hold_margin
set second_round [expr {[hold_cell_count] - $first_round}]
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "eco: $second_round hold cells on the routed repair, after $first_round"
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
