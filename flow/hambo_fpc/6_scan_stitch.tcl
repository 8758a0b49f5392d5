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
# Chain 4t+k keeps the RTL's wire from scan_in to the tile's chain k, and the
# top's flops nearest tile t follow the tile's scan output on the way to
# scan_out. The compute flops are split by side of the spine axis, and each
# side into four groups of equal size from west to east, one a tile.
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

# U-shaped chains. The tiles' scan outputs sit at their east corners and the
# scan_out ports on the east edge, so each chain enters its group at the east
# end, runs west along one half of its band and back east along the other.
# A band sweep would start and end anywhere in the group, and repair then
# cuts the long head and tail wires into more repeaters than the chain check
# follows.
proc scan_order_u {flops chains} {
  set keyed [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 1] }]]
  set total [llength $keyed]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $keyed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lmap entry [lrange $band 0 [expr {$half - 1}]] { list [lindex [[lindex $entry 0] getLocation] 0] [lindex $entry 0] }]
    set back [lmap entry [lrange $band $half end] { list [lindex [[lindex $entry 0] getLocation] 0] [lindex $entry 0] }]
    set out [lsort -integer -decreasing -index 0 $out]
    set back [lsort -integer -index 0 $back]
    lappend order [lmap entry [concat $out $back] { lindex $entry 1 }]
  }
  return $order
}

# The stitch takes each scan output port off the RTL's path from its tile,
# and any buffers on that path, which then drive nothing, go with it.
set tile_chains [expr {$scan_chains / [llength $tile_names]}]
set tile_index 0
foreach name $tile_names {
  set members [dict get $groups $name]
  set order [scan_order_u $members $tile_chains]
  for {set k 0} {$k < $tile_chains} {incr k} {
    set chain [expr {$tile_index * $tile_chains + $k}]
    set segment [lindex $order $k]
    if {[llength $segment] > $scan_max_flops} {
      error "scan: chain $chain holds more than $scan_max_flops flops behind the tile"
    }
    scan_stitch_chain "u_tile_$name/scan_out\[$k\]" $segment "scan_out\[$chain\]"
    lassign [[lindex $segment 0] getLocation] head_x
    lassign [[lindex $segment end] getLocation] tail_x
    puts [format "scan: chain %d holds %d top flops behind u_tile_%s, from x %.1f to x %.1f" \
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

# NETS NAMED AFTER PORTS
# The RTL joins each tile's scan output to a top scan output port on a net of the port's name, and the stitch
# takes the port off that net. Left under that name, the tile's net is written out as the port itself, which
# then has two drivers, so it is renamed.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[string map {[ _ ] {}} [$net getName]]_tile"
  }
}

# SCAN INPUT BUFFERS
# Any buffers between a scan input and its tile are taken out, so that the
# repeaters below are the only stops.
proc strip_input_buffers {port} {
  set net [$port getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} return
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
    set output [[$inst findITerm Y] getNet]
    set moved [lmap iterm [$output getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
    odb::dbInst_destroy $inst
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $output
  }
}

foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$port getName]]} {
    strip_input_buffers $port
  }
}

# REPEATERS ON THE LONG SCAN WIRES
# The scan ports sit on the die's west and east edges, up to 350 um from the
# tiles' scan inputs and from the chains' last flops, and a tile's scan
# output can lie some way from its group. Left to repair, such a wire gets a
# small buffer every 30 to 47 um, more stops than the chain check follows
# and a poor way to drive a wire of that length. Each gets a strong repeater
# every scan_repeater_step instead, laid on the straight line between its
# ends, and dont_touch keeps repair from cutting it again.
# The repeaters are made in the database, because insert_buffer on the last
# flop's net would put its functional loads behind them as well.
proc pin_center {terminal} {
  if {[string match *dbBTerm* $terminal]} {
    set box [[lindex [$terminal getBPins] 0] getBBox]
  } else {
    set box [$terminal getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set repeaters 0
proc repeat_scan_wire {driver load} {
  global scan_repeater_step scan_repeater_cell repeaters
  if {$driver eq "" || $driver eq "NULL" || $load eq ""} {
    error "scan: a scan wire without driver or load"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $scan_repeater_cell]
  lassign [pin_center $driver] from_x from_y
  lassign [pin_center $load] to_x to_y
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set count [expr {int($length / $scan_repeater_step)}]

  # From the load back to the driver, each repeater goes in front of the last.
  set placed {}
  for {set index $count} {$index >= 1} {incr index -1} {
    set share [expr {double($index) / ($count + 1)}]
    set repeater [odb::dbInst_create $block $master scan_repeater_$repeaters]
    $repeater setLocation [expr {round($from_x + $share * ($to_x - $from_x))}] [expr {round($from_y + $share * ($to_y - $from_y))}]
    $repeater setPlacementStatus PLACED
    set wire [odb::dbNet_create $block scan_wire_$repeaters]
    set feed [$load getNet]
    $load disconnect
    $load connect $wire
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $wire
    lappend placed $repeater $wire
    set load [$repeater findITerm A]
    incr repeaters
  }
  foreach object $placed { $object setDoNotTouch 1 }
  if {$count > 0 && [llength [$feed getITerms]] + [llength [$feed getBTerms]] == 2} { $feed setDoNotTouch 1 }
}

for {set chain 0} {$chain <= $scan_chains} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  set driver NULL
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  repeat_scan_wire $driver $output
}
foreach name $tile_names {
  for {set k 0} {$k < $tile_chains} {incr k} {
    set input [[$block findInst u_tile_$name] findITerm "scan_in\[$k\]"]
    repeat_scan_wire [lindex [[$input getNet] getBTerms] 0] $input
    set output [[$block findInst u_tile_$name] findITerm "scan_out\[$k\]"]
    set load [lmap iterm [[$output getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    repeat_scan_wire $output [lindex $load 0]
  }
}
set input [$block findBTerm "scan_in\[$scan_chains\]"]
set load [lmap iterm [[$input getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
repeat_scan_wire $input [lindex $load 0]
puts "scan: $repeaters repeaters on the long scan wires"
global_connect

# CHECKS
estimate_parasitics -placement
check_constraints_complete
check_supplies_connected
check_macros_legal

save_stage 6_scan_stitch
write_verilog $results_dir/6_scan_stitch.v
