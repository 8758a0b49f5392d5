# TILE TREE DELAY
# The tile's slow Liberty gives its tree's delay as max_clock_tree_path over the slew at its clock pin; the value at
# tile_clock_slew is taken.
proc tile_tree_delay {} {
  global tile_lib_dir tile_clock_slew
  set handle [open $tile_lib_dir/force_tile_slow.lib]
  set liberty [read $handle]
  close $handle
  set clock_pin [string first {pin("clk")} $liberty]
  set tree_path [string first max_clock_tree_path $liberty $clock_pin]
  if {$clock_pin < 0 || $tree_path < 0 ||
      ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $liberty $tree_path [expr {$tree_path + 400}]] -> template values]} {
    error "clock: no max_clock_tree_path for clk in the tile's slow Liberty"
  }
  set values [split $values ,]
  set slews [list 0]
  set template_start [string first "lu_table_template($template)" $liberty]
  if {$template_start >= 0} {
    regexp {index_1\s*\("([^"]+)"\)} [string range $liberty $template_start [expr {$template_start + 400}]] -> slews
    set slews [split $slews ,]
  }
  set delay [lindex $values 0]
  foreach slew $slews value $values {
    if {$slew ne "" && $value ne "" && $slew <= $tile_clock_slew} { set delay $value }
  }
  return $delay
}

# REGISTERS BELOW A CLOCK NET
# Clock pins of the kit's flops that a net reaches through buffers, inverters, delay cells and gates.
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }

proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [escaped [$inst getName]]/CLK
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
