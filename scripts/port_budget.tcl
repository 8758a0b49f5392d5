# The tile's spine ports seen from both sides: the routed tile alone under its own constraints
# (PORT_LEVEL=tile), and the flat cluster with every tile copy in place (PORT_LEVEL=flat), which reads the tile's
# table and sets the two against each other.
set level  $::env(PORT_LEVEL)
set mode   $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set table  $::env(PORT_TABLE)

set spine_inputs {rst_n src_load src_valid src_x* src_y* src_z* src_mass* tgt_valid tgt_x* tgt_y* tgt_z* pass_start cfg_*}
set spine_outputs {term_*}

# The groups in which the tile's constraints give the ports their budgets.
proc port_group {name} {
  foreach group {rst_n src_ tgt_ pass_start cfg_ term_} {
    if {[string match $group* $name]} { return [string trimright $group _] }
  }
  return other
}

# Each flop's clock midway between its early and late arrival, averaged over the flops whose names begin with
# prefix, as the constraints' mean clock arrival is taken. Clock gates and SRAMs are no flops.
proc register_mean {prefix} {
  set arrivals {}
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {![string match $prefix* [get_full_name $pin]]} continue
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {![regexp {^(SDF|DFF)\w*_ASAP7_75t_} $master]} continue
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {![llength $arrivals]} {
    puts "port budget: no flop under '$prefix'"
    exit 1
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc earliest {pins} {
  set times {}
  foreach pin $pins {
    foreach property {arrival_min_rise arrival_min_fall} {
      set time [get_property $pin $property]
      if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
    }
  }
  if {![llength $times]} { return "" }
  return [tcl::mathfunc::min {*}$times]
}

proc worst_hold {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Input loads of a net that lie inside the instance named by prefix.
proc loads_under {net prefix} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[string match $prefix* [get_full_name $pin]]} { lappend loads $pin }
  }
  return $loads
}

# TILE ALONE
# Hold slack from each spine input and to each spine output under the committed budgets, and the wire from each
# input pin to its first cell, which the flat design cannot time to a block's pin.
if {$level eq "tile"} {
  source flow/common/platform.tcl
  foreach lib [corner_libs $corner] { read_liberty $lib }
  read_verilog $::env(PORT_TILE_NETLIST)
  link_design force_tile
  set ::env(SIGNOFF_MODE) $mode
  set clock_tree_built 1
  read_sdc constraints/force_tile.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(PORT_TILE_SPEF)

  set mean [register_mean ""]
  set handle [open $table w]
  puts $handle "mean $mean"
  foreach port [get_ports $spine_inputs] {
    set name [get_full_name $port]
    set slack [worst_hold -from $port]
    if {$slack eq ""} continue
    set wire [expr {[earliest [loads_under [get_nets $name] ""]] - [earliest [list $port]]}]
    puts $handle "input $name $slack $wire"
  }
  foreach port [get_ports $spine_outputs] {
    set slack [worst_hold -to $port]
    if {$slack ne ""} { puts $handle "output [get_full_name $port] $slack" }
  }
  close $handle
  puts [format "port budget tile %s %s: mean clock arrival %.1f ps (mean_clock_arrival %.1f ps), table %s" \
    $mode $corner $mean [mean_clock_arrival clk] $table]
  exit 0
}

# FLAT CLUSTER
source scripts/flat_design.tcl

set handle [open $table]
set tile_rows [split [string trim [read $handle]] "\n"]
close $handle
set tile_slack [dict create]
set tile_wire [dict create]
foreach row $tile_rows {
  switch [lindex $row 0] {
    input  { dict set tile_slack [lindex $row 1] [lindex $row 2]; dict set tile_wire [lindex $row 1] [lindex $row 3] }
    output { dict set tile_slack [lindex $row 1] [lindex $row 2] }
  }
}

# For an input, the earliest arrival at the tile's pin counts from the mean clock of the flops of that tile copy.
# The hold slack in the cluster less that of the tile alone is the most that the tile's -min delay could grow
# before the tile alone is more optimistic than the cluster at that port. For an output it is the most that the
# tile's -min output delay could grow.
set rows {}
foreach tile $tiles {
  set mean [register_mean $tile/]
  puts [format "port budget %s %s %s: flops' mean clock arrival %.1f ps" $mode $corner $tile $mean]
  dict for {port alone} $tile_slack {
    set pin [get_pins -quiet $tile/$port]
    if {$pin eq ""} continue
    set slack [worst_hold -through $pin]
    if {$slack eq ""} continue
    if {[dict exists $tile_wire $port]} {
      set first [earliest [loads_under [get_nets $tile/$port] $tile/]]
      set arrival [expr {$first - [dict get $tile_wire $port] - $mean}]
      lappend rows [list input [port_group $port] $tile/$port $arrival [expr {$slack - $alone}] $slack]
    } else {
      lappend rows [list output [port_group $port] $tile/$port "" [expr {$slack - $alone}] $slack]
    }
  }
}

# SUMMARY
# Lowest, tenth percentile and median of each group, its worst pin, and the lowest hold slack in the cluster.
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [list [lindex $sorted 0] [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count / 2}]]]
}

puts [format "%-6s %-10s %5s  %-34s  %-34s  %-10s  %s" "" group pins "arrival - mean (min, 10%, median)" \
  "slack growth (min, 10%, median)" "hold slack" "worst pin"]
foreach direction {input output} {
  foreach group {rst_n src tgt pass_start cfg term} {
    set selected [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $rows $direction] $group]
    if {![llength $selected]} continue
    set growth [lmap row $selected { lindex $row 4 }]
    set worst [lindex [lsort -real -index 4 $selected] 0 2]
    set arrival_text "-"
    if {$direction eq "input"} {
      set arrival_text [format "%7.1f %7.1f %7.1f ps" {*}[spread [lmap row $selected { lindex $row 3 }]]]
      set worst [lindex [lsort -real -index 3 $selected] 0 2]
    }
    set slack [tcl::mathfunc::min {*}[lmap row $selected { lindex $row 5 }]]
    puts [format "%-6s %-10s %5d  %-34s  %-34s  %7.1f ps  %s" $direction $group [llength $selected] $arrival_text \
      [format "%7.1f %7.1f %7.1f ps" {*}[spread $growth]] $slack $worst]
    puts [format "FIGURE port_%s_%s_%s_%s_growth_ps %.1f" $direction $group $mode $corner [lindex [spread $growth] 0]]
    if {$direction eq "input"} {
      puts [format "FIGURE port_input_%s_%s_%s_arrival_ps %.1f" $group $mode $corner \
        [lindex [spread [lmap row $selected { lindex $row 3 }]] 0]]
    }
  }
}

# Every pin, for histograms
set handle [open $table.flat w]
foreach row $rows { puts $handle [join $row "\t"] }
close $handle
