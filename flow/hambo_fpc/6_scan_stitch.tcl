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

set tile_chains [expr {$scan_chains / [llength $tile_names]}]
set tile_index 0
foreach name $tile_names {
  set members [dict get $groups $name]
  set order [scan_order_by_location $members $tile_chains 10.0]
  for {set k 0} {$k < $tile_chains} {incr k} {
    set chain [expr {$tile_index * $tile_chains + $k}]
    set segment [lindex $order $k]
    if {[llength $segment] > $scan_max_flops} {
      error "scan: chain $chain holds more than $scan_max_flops flops before the tile"
    }
    scan_stitch_chain "scan_in\[$chain\]" $segment "u_tile_$name/scan_in\[$k\]"
    puts "scan: chain $chain holds [llength $segment] top flops before u_tile_$name"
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

# CHECKS
estimate_parasitics -placement
check_constraints_complete
check_supplies_connected
check_macros_legal

save_stage 6_scan_stitch
write_verilog $results_dir/6_scan_stitch.v
