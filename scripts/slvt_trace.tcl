source flow/common/platform.tcl
set started [clock seconds]

proc stop {message} {
  puts "FAIL slvt trace: $message"
  exit 1
}

# INPUTS
foreach name {SLVT_LAYOUT SLVT_SPEF SLVT_SDC SLVT_OUT SLVT_MARGINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach file [list $::env(SLVT_LAYOUT) $::env(SLVT_SPEF) $::env(SLVT_SDC)] {
  if {![file readable $file]} { stop "$file is missing" }
}
set margins [lsort -real -decreasing $::env(SLVT_MARGINS)]
set out $::env(SLVT_OUT)
file mkdir $out

# LAYOUT AT SS
# The kit's libraries are read, as by the flat timing. Sign-off reads its own copies of the sequential views
# and found the tile's setup WNS 0.2 ps larger on release 1.4.
foreach lib [corner_libs SS] { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(SLVT_LAYOUT)

set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc $::env(SLVT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLVT_SPEF)

# A loaded net without parasitics means a SPEF of another layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} { stop "unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} { stop "$unannotated loaded nets have no parasitics in $::env(SLVT_SPEF)" }

set worst [worst_slack -max]
if {![string is double -strict $worst] || abs($worst) > 1e6} { stop "no setup path at SS" }
puts [format "slvt trace: %s at SS, func, setup WNS %.1f ps" $::env(SLVT_LAYOUT) $worst]

# CLOCK NETWORK
# Buffers, inverters and clock gates reached from clk through their clock inputs. A gate's enable is data.
set clock_port [get_ports -quiet clk]
if {$clock_port eq ""} { stop "no clk port" }
set clock_cells [dict create]
set nets [list [get_nets -of_objects $clock_port]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name]} continue
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[string match ICG* [get_name $lib_cell]]} {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
    } elseif {![$lib_cell is_buffer] && ![$lib_cell is_inverter]} {
      continue
    }
    dict set clock_cells $name [get_name $lib_cell]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} { lappend nets $next }
    }
  }
}
if {[dict size $clock_cells] == 0} { stop "no buffer or gate found on clk" }

# SLVT CELLS
# Taps, fillers and decaps are left out of the count, as in the target check.
set logic 0
set data {}
set clock_slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr logic
  if {![string match *_ASAP7_75t_SL $master]} continue
  if {[dict exists $clock_cells [get_full_name $cell]]} {
    incr clock_slvt
  } else {
    lappend data $cell
  }
}
set slvt [expr {$clock_slvt + [llength $data]}]
puts [format "slvt trace: %d cells, %d SLVT (%.1f%%), %d of them in the clock network, %d data cells" \
  $logic $slvt [expr {100.0 * $slvt / $logic}] $clock_slvt [llength $data]]

# PATHS
# The worst setup path through any output of a cell, as slack, startpoint and endpoint, or none if no timed
# path passes the cell.
proc worst_through {cell} {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {$outputs eq ""} { stop "[get_full_name $cell] has no output" }
  set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { return {none - -} }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# A swap changes the delay of the cell and, through its input load, that of the cells that drive it, so every
# path that it can slow passes one of these pins.
proc reach_pins {cell} {
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} continue
    lappend pins {*}[sta::net_driver_pins $net]
  }
  return $pins
}

proc reach_slack {pins} {
  set least inf
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} { stop "no setup slack read at [get_full_name $pin]" }
    if {$slack < $least} { set least $slack }
  }
  return $least
}

proc ps {value} {
  if {![string is double -strict $value]} { return $value }
  if {abs($value) > 1e20} { return none }
  return [format %.1f $value]
}

# LVT TWINS
# Each data cell is swapped to its twin in memory and back, and the slack is read with the twin in place.
set rows [dict create]
foreach cell $data {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set twin [regsub {_SL$} $master _L]
  if {[get_lib_cells -quiet */$twin] eq ""} { stop "$name ($master) has no LVT twin" }
  lassign [worst_through $cell] slack startpoint endpoint
  set pins [reach_pins $cell]
  if {![replace_cell $cell $twin]} { stop "$name cannot take $twin" }
  set twin_slack [lindex [worst_through $cell] 0]
  set twin_reach [reach_slack $pins]
  replace_cell $cell $master
  dict set rows $name [dict create cell $cell master $master twin $twin slack $slack startpoint $startpoint \
    endpoint $endpoint twin_slack $twin_slack twin_reach $twin_reach pins $pins returned -]
}
set again [worst_slack -max]
if {abs($again - $worst) > 0.05} { stop [format "setup WNS %.1f ps after the swaps back, %.1f ps before" $again $worst] }

# RETURN TO LVT
# Cells are tried one at a time, from the largest slack through them down, with the timer updated after every
# swap. A swap is kept if no path that it can slow falls under the margin. The margins are taken from the
# largest down and each keeps the swaps of the one before, so every set holds those of the larger margins.
# A cell on no timed path goes first.
set order {}
dict for {name row} $rows {
  set slack [dict get $row slack]
  lappend order [list [expr {[string is double -strict $slack] ? $slack : 1e30}] $name]
}
set order [lmap entry [lsort -real -decreasing -index 0 $order] { lindex $entry 1 }]

set returned 0
set results {}
foreach margin $margins {
  foreach name $order {
    if {[dict get $rows $name returned] ne "-"} continue
    replace_cell [dict get $rows $name cell] [dict get $rows $name twin]
    if {[reach_slack [dict get $rows $name pins]] >= $margin} {
      dict set rows $name returned $margin
      incr returned
    } else {
      replace_cell [dict get $rows $name cell] [dict get $rows $name master]
    }
  }
  set after [worst_slack -max]
  if {$after < min($margin, $worst) - 0.05} {
    stop [format "setup WNS %.1f ps after the swaps at a %s ps margin" $after $margin]
  }
  set share [expr {100.0 * ($slvt - $returned) / $logic}]
  lappend results [list $margin $returned [expr {$slvt - $returned}] $logic [format %.1f $share] [ps $after]]
  puts [format "slvt trace: margin %s ps, %d data cells back to LVT, SLVT %d of %d cells (%.1f%%), setup WNS %.1f ps" \
    $margin $returned [expr {$slvt - $returned}] $logic $share $after]
}

# TABLES
set file [open $out/cells.tsv w]
puts $file [join {cell master kind slack_ps startpoint endpoint lvt_slack_ps lvt_reach_ps returned_at_ps} \t]
dict for {name master} $clock_cells {
  if {[string match *_SL $master]} { puts $file [join [list $name $master clock - - - - - -] \t] }
}
dict for {name row} $rows {
  dict with row {
    puts $file [join [list $name $master data [ps $slack] $startpoint $endpoint [ps $twin_slack] [ps $twin_reach] \
      $returned] \t]
  }
}
close $file

set file [open $out/margins.tsv w]
puts $file [join {margin_ps returned slvt cells share_pct wns_ps} \t]
foreach result $results { puts $file [join $result \t] }
close $file

puts "slvt trace: [expr {[clock seconds] - $started}] s, tables in $out"
