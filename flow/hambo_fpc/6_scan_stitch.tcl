source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
open_stage 5_global_place SS [list $sram_lib $tile_lib]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to,
# through buffers and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  error "scan: the clock of [[$iterm getInst] getName] reaches no clock port"
}

set compute_flops {}
set ring_flops {}
foreach flop [scan_flops] {
  switch [clock_root [$flop findITerm CLK]] {
    clk      { lappend compute_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default  { error "scan: [$flop getName] is clocked by neither clk nor ring_clk" }
  }
}
puts "scan: [llength $compute_flops] compute flops, [llength $ring_flops] ring flops"

# CHAINS THROUGH THE TILES
# Chain 4t+k runs from scan_in through the top's flops nearest tile t and
# on into the tile's chain k, which the RTL already joins to scan_out. The
# compute flops are split by side of the spine axis, and each side into
# four groups of equal size from west to east, one a tile.
# The whole chain's length, tile included, is held by the floorplan check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_names {n0 n1 n2 n3 s0 s1 s2 s3}
set spine_axis [expr {([[[$block findInst u_tile_s0] getBBox] yMax] + [[[$block findInst u_tile_n0] getBBox] yMin]) / 2}]
set sides [dict create n {} s {}]
foreach flop $compute_flops {
  lassign [$flop getLocation] x y
  dict lappend sides [expr {$y >= $spine_axis ? "n" : "s"}] [list $x $flop]
}
set groups [dict create]
foreach side {n s} {
  set sorted [lsort -integer -index 0 [dict get $sides $side]]
  set total [llength $sorted]
  for {set column 0} {$column < 4} {incr column} {
    set first [expr {$column * $total / 4}]
    set last [expr {($column + 1) * $total / 4 - 1}]
    dict set groups $side$column [lmap entry [lrange $sorted $first $last] { lindex $entry 1 }]
  }
}

# U-shaped chains. The scan inputs are on the west edge and the tiles' scan
# inputs at their west corners, so each chain enters its group at the west
# end, runs east along one half of its band and back west along the other,
# and ends beside the tile. A band sweep would start and end anywhere in
# the group, and repair then cuts the long head and tail wires into more
# repeaters than the chain check follows.
proc scan_order_u {flops chains} {
  set keyed [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 1] }]]
  set total [llength $keyed]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $keyed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lmap entry [lrange $band 0 [expr {$half - 1}]] { list [lindex [[lindex $entry 0] getLocation] 0] [lindex $entry 0] }]
    set back [lmap entry [lrange $band $half end] { list [lindex [[lindex $entry 0] getLocation] 0] [lindex $entry 0] }]
    set out [lsort -integer -index 0 $out]
    set back [lsort -integer -decreasing -index 0 $back]
    lappend order [lmap entry [concat $out $back] { lindex $entry 1 }]
  }
  return $order
}

set tile_chains [expr {$scan_chains / [llength $tile_names]}]
set tile_index 0
foreach name $tile_names {
  set members [dict get $groups $name]
  set order [scan_order_u $members $tile_chains]
  for {set k 0} {$k < $tile_chains} {incr k} {
    set chain [expr {$tile_index * $tile_chains + $k}]
    set segment [lindex $order $k]
    if {[llength $segment] > $scan_max_flops} {
      error "scan: chain $chain holds more than $scan_max_flops flops before the tile"
    }
    scan_stitch_chain "scan_in\[$chain\]" $segment "u_tile_$name/scan_in\[$k\]"
    lassign [[lindex $segment 0] getLocation] head_x
    lassign [[lindex $segment end] getLocation] tail_x
    puts [format "scan: chain %d holds %d top flops before u_tile_%s, from x %.1f to x %.1f" \
      $chain [llength $segment] $name [expr {double($head_x) / $dbu}] [expr {double($tail_x) / $dbu}]]
  }
  incr tile_index
}

# RING CHAIN
set ring_chain $scan_chains
if {[llength $ring_flops] > $scan_max_flops} {
  error "scan: the ring chain holds more than $scan_max_flops flops"
}
set order [lindex [scan_order_by_location $ring_flops 1 10.0] 0]
scan_stitch_chain "scan_in\[$ring_chain\]" $order "scan_out\[$ring_chain\]"
puts "scan: chain $ring_chain holds [llength $order] ring flops"

# REPEATERS ON THE SCAN PORT WIRES
# The scan ports sit on the die's west and east edges, up to 350 um from the
# chains' first flops and from the tiles' scan outputs. Left to repair, such
# a wire gets a small buffer every 30 to 47 um, more stops than the chain
# check follows and a poor way to drive a wire of that length. Each gets a
# strong repeater every scan_repeater_step instead, laid on the straight line
# between its ends, and dont_touch keeps repair from cutting it again.
proc pin_center {terminal} {
  if {[string match *dbBTerm* $terminal]} {
    set box [[lindex [$terminal getBPins] 0] getBBox]
  } else {
    set box [$terminal getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_scan_wire {port} {
  global scan_repeater_step scan_repeater_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$port getNet]
  set far NULL
  foreach iterm [$net getITerms] {
    if {[$port getIoType] eq "INPUT" || [$iterm isOutputSignal]} { set far $iterm }
  }
  if {$far eq "NULL"} { error "scan: [$port getName] reaches no pin" }
  lassign [pin_center $port] port_x port_y
  lassign [pin_center $far] far_x far_y
  set length [expr {(abs($far_x - $port_x) + abs($far_y - $port_y)) / double($dbu)}]
  set count [expr {int($length / $scan_repeater_step)}]

  # From the load back to the driver, each repeater goes in front of the last.
  if {[$port getIoType] eq "INPUT"} {
    set load [list -load_pins [get_pins "[[$far getInst] getName]/[[$far getMTerm] getName]"]]
    set from [list $port_x $port_y]
    set to [list $far_x $far_y]
  } else {
    set load [list -net [get_nets -of_objects [get_ports [$port getName]]]]
    set from [list $far_x $far_y]
    set to [list $port_x $port_y]
  }
  set placed {}
  for {set index $count} {$index >= 1} {incr index -1} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])) / double($dbu)}]
    set y [expr {([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
    set repeater [insert_buffer -buffer_cell $scan_repeater_cell {*}$load -location [list $x $y] \
      -buffer_name scan_repeater -net_name scan_wire]
    set name [get_full_name $repeater]
    set load [list -load_pins [get_pins $name/A]]
    lappend placed $name
  }
  foreach name $placed {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/A]]
    set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
  }
  return $count
}

# A scan output can reach its port through a buffer that synthesis left at the port, which would take the
# repeaters' place at the wrong end of the wire. Such buffers are taken out first.
proc bypass_port_buffers {port} {
  set block [ord::get_db_block]
  while {1} {
    set net [$port getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || [llength [$net getITerms]] != 1} return
    set inst [$driver getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    $port disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $port connect $input
  }
}

set repeaters 0
foreach port [$block getBTerms] {
  if {[regexp {^scan_out\[\d+\]$} [$port getName]]} {
    bypass_port_buffers $port
  }
}
foreach port [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[\d+\]$} [$port getName]]} {
    incr repeaters [repeat_scan_wire $port]
  }
}
puts "scan: $repeaters repeaters on the scan port wires"

# CHECKS
estimate_parasitics -placement
check_constraints_complete
check_supplies_connected
check_macros_legal

save_stage 6_scan_stitch
write_verilog $results_dir/6_scan_stitch.v
