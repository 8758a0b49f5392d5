source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/corners.tcl
source flow/common/clock_gates.tcl
source flow/hambo_fpc/ports.tcl
source flow/hambo_fpc/clock.tcl
open_layout $results_dir/7_detail_place.odb 0
repair_to_limits
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# ZONES FROM THE FLOORPLAN
set die [$block getDieArea]
set north_tile [[$block findInst u_tile_n0] getBBox]
set south_tile [[$block findInst u_tile_s0] getBBox]
set spine_axis [expr {([$south_tile yMax] + [$north_tile yMin]) / 2.0 / $dbu}]
set tile_field_x [um [$north_tile xMin]]
set tile_field_end [um [[[$block findInst u_tile_n3] getBBox] xMax]]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock them far from their flops. Their
# clock pins are taken off the net here and hung on the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
    lappend srams [$iterm getInst]
    $iterm disconnect
  }
}
puts "clock: [llength $srams] SRAM clock pins taken off clk"

# CLOCK GATES
clone_clock_gates $gate_load $gate_span $gate_cells
global_connect
detailed_placement

# TAPS
# One tap in the SRAM zone, one at the centre of each tile column and one in the east zone, all on the spine
# axis. Each tap drives the local tree of its part of the spine.
set tap_places [list [expr {$tile_field_x * $zone_tap_share}]]
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_tile_n$column] getBBox]
  lappend tap_places [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
lappend tap_places [expr {($tile_field_end + [um [$die xMax]]) / 2.0}]

proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Nets are named apart from the buffers that drive them, since a parasitics file reads NAME:NODE as a pin of
# an instance NAME where both exist.
set trunk_net [clock_net clk_trunk_wire]
set tap_nets {}
set taps {}
foreach x $tap_places {
  set index [llength $taps]
  set tap [place_clock_buffer clk_tap_$index $tap_cell $x $spine_axis]
  lappend taps $tap
  set net [clock_net clk_branch_$index]
  [$tap findITerm A] connect $trunk_net
  [$tap findITerm Y] connect $net
  lappend tap_nets $net
}

# Every sink on clk but the tiles' clock pins goes first to the tap nearest it along the spine.
set moved 0
set tile_pins {}
set tap_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
    lappend tile_pins $iterm
    continue
  }
  lassign [$iterm getAvgXY] - x
  set best 0
  for {set index 1} {$index < [llength $tap_places]} {incr index} {
    if {abs([um $x] - [lindex $tap_places $index]) < abs([um $x] - [lindex $tap_places $best])} { set best $index }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $best]
  lappend tap_sinks [list $iterm $best [um $x]]
  incr moved
}
puts "clock: $moved sinks moved to [llength $tap_nets] taps"

# SINKS BETWEEN TWO TAPS
# By place alone, a sink that stands between two taps takes the nearer one, so a gate a micron either side of the
# midpoint can land on one tap while the registers that its registers feed with no logic between land on the
# other. Each such transfer then pays in hold cells for the skew and the derates of two branches that share only
# the trunk. A sink between two taps therefore goes with its zero-logic transfers: where more of them, in and out,
# go to registers on the other tap than on its own, it takes the other tap. Transfers within the sink itself move
# with it and are not counted. A sink with a register that takes an input port keeps its tap, since the SRAM
# zone's tap comes early for the stream inputs' hold. The moves are taken in rounds, because a sink's partners
# may move in an earlier round, and each sink moves once at most.
proc sink_registers {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set registers {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend registers {*}[sink_registers $load] }
    }
    return $registers
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    set registers {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend registers {*}[sink_registers $load] }
    }
    return $registers
  }
  if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} { return [list $inst] }
  return {}
}

# Registers whose D pin a register's output reaches through buffers and inverters alone.
proc zero_logic_loads {net {depth 0}} {
  set loads {}
  if {$net eq "NULL" || $depth > 8} { return $loads }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend loads {*}[zero_logic_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend loads $inst
    }
  }
  return $loads
}

proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc takes_input_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set sink_count [llength $tap_sinks]
set sink_of [dict create]
set sink_tap {}
set sink_place {}
set sink_fixed {}
for {set index 0} {$index < $sink_count} {incr index} {
  lassign [lindex $tap_sinks $index] iterm tap x
  lappend sink_tap $tap
  lappend sink_place $x
  set fixed 0
  foreach register [sink_registers $iterm] {
    dict set sink_of [$register getName] $index
    if {[$register findITerm D] ne "NULL" && [takes_input_port $register]} { set fixed 1 }
  }
  lappend sink_fixed $fixed
}

# Zero-logic partners of each sink, by sink, with the number of transfers.
set partners [lrepeat $sink_count {}]
dict for {name index} $sink_of {
  foreach load [zero_logic_loads [register_output [$block findInst $name]]] {
    if {![dict exists $sink_of [$load getName]]} continue
    set other [dict get $sink_of [$load getName]]
    if {$other == $index} continue
    set list [lindex $partners $index]
    dict incr list $other
    lset partners $index $list
    set list [lindex $partners $other]
    dict incr list $index
    lset partners $other $list
  }
}

set sink_moved [lrepeat $sink_count 0]
set between_moves 0
for {set round 0} {$round < 20} {incr round} {
  set moves 0
  for {set index 0} {$index < $sink_count} {incr index} {
    if {[lindex $sink_moved $index] || [lindex $sink_fixed $index]} continue
    set own [lindex $sink_tap $index]
    set x [lindex $sink_place $index]
    set counts [dict create]
    dict for {other transfers} [lindex $partners $index] {
      dict incr counts [lindex $sink_tap $other] $transfers
    }
    set own_count [expr {[dict exists $counts $own] ? [dict get $counts $own] : 0}]
    foreach side {-1 1} {
      set other_tap [expr {$own + $side}]
      if {$other_tap < 0 || $other_tap >= [llength $tap_places]} continue
      if {($x - [lindex $tap_places $own]) * $side <= 0} continue
      if {![dict exists $counts $other_tap] || [dict get $counts $other_tap] <= $own_count} continue
      set iterm [lindex $tap_sinks $index 0]
      $iterm disconnect
      $iterm connect [lindex $tap_nets $other_tap]
      puts [format "clock: %s at x %.1f um from clk_tap_%d to clk_tap_%d, %d zero-logic transfers there, %d on its own" \
        [[$iterm getInst] getName] $x $own $other_tap [dict get $counts $other_tap] $own_count]
      lset sink_tap $index $other_tap
      lset sink_moved $index 1
      incr moves
      break
    }
  }
  incr between_moves $moves
  if {$moves == 0} break
}
puts "clock: $between_moves sinks between two taps moved to the tap of their zero-logic transfers"

# TRUNK
# clk enters on the west edge at the spine axis. A feed buffer at the port takes it to the trunk driver, which sits
# midway between the outer taps, so that the trunk's wire to the SRAM zone and to the east zone are of one length.
# The port's own driver then sees no long wire.
set trunk_x [expr {([lindex $tap_places 0] + [lindex $tap_places end]) / 2.0}]
set feed [place_clock_buffer clk_feed $trunk_cell $feed_inset $spine_axis]
set driver [place_clock_buffer clk_trunk_driver $trunk_cell $trunk_x $spine_axis]
set feed_net [clock_net clk_feed_wire]
[$feed findITerm A] connect $clock_net
[$feed findITerm Y] connect $feed_net
[$driver findITerm A] connect $feed_net
[$driver findITerm Y] connect $trunk_net
global_connect

# The SRAM zone's tap hangs on the feed, which passes it on the way to the trunk driver. Its registers then come
# early enough that the ECO stage can aim them sram_zone_lead before the mean, for the hold of the stream inputs.
set zone_tap [lindex $taps 0]
[$zone_tap findITerm A] disconnect
[$zone_tap findITerm A] connect $feed_net

# TILE DRIVERS
# The tiles' clock pins face the spine. Each column's pair hangs on a driver of its own on the trunk, beside the
# column's tap, which skips the tap's tree. A tile's own tree is longer than the top's below a tap, so this brings
# both sets of registers together without delay cells, and keeps the tiles' pins off the trunk's wire.
set tile_drivers {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {[lindex $tap_places [expr {$column + 1}]] + $tile_driver_offset}]
  set tile_driver [place_clock_buffer clk_tile_driver_$column $tile_driver_cell $x $spine_axis]
  set net [clock_net clk_tile_wire_$column]
  [$tile_driver findITerm A] connect $trunk_net
  [$tile_driver findITerm Y] connect $net
  foreach pin $tile_pins {
    if {[[$pin getInst] getName] in [list u_tile_n$column u_tile_s$column]} {
      $pin disconnect
      $pin connect $net
    }
  }
  lappend tile_drivers $tile_driver
}
global_connect

# The trunk's wire is split at its driver into a west and an east half, each with a driver of its own beside the
# first, so that each driver sees half the wire and the far taps and tile drivers half the delay along it.
set east_driver [place_clock_buffer clk_trunk_driver_east $trunk_cell $trunk_x $spine_axis]
set east_net [clock_net clk_trunk_east_wire]
[$east_driver findITerm A] connect $feed_net
[$east_driver findITerm Y] connect $east_net
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] - x
  if {[um $x] > $trunk_x} {
    $iterm disconnect
    $iterm connect $east_net
  }
}
global_connect

# The trunk runs on M6 with M7 branches, at twice the spacing. The kit's width table on M6 and M7 (0.032, then
# 0.16 um) has no double width, and the router tapers any wider rule to the least width, so the rule keeps the
# spacing alone.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunk_nets [list [$clock_net getName] clk_feed_wire clk_trunk_wire clk_trunk_east_wire]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
  route_net_on_layers $net $trunk_layers
}
detailed_placement
foreach name {clk_feed clk_trunk_driver clk_trunk_driver_east} {
  set_dont_touch [get_cells $name]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets $net]
}
foreach cell [concat $taps $tile_drivers] {
  set_dont_touch [get_cells [$cell getName]]
}
for {set column 0} {$column < 4} {incr column} {
  set_dont_touch [get_nets clk_tile_wire_$column]
}

# LOCAL TREES
# The tree builder keeps the trunk, which is under dont_touch, and builds the trees below the taps and on
# ring_clk. The gates are leaves of these trees and drive their registers directly.
set tree_nets [lmap net $tap_nets { $net getName }]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
build_clock_tree $cts_max_skew $cts_max_slew -buf_list $cts_buffers -root_buf $tap_cell -clk_nets $tree_nets \
  -sink_clustering_size $cts_cluster_size
set dropped 0
foreach net $tap_nets {
  incr dropped [drop_single_load_root $net]
}
puts "clock: $dropped single-load roots below the taps taken out"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
buffer_free_registers clk $gate_load $gate_span $leaf_buffers clk_leaf $leaf_balance
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER ARRIVAL
proc pin_latency {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]

# SRAM CLOCKS FROM THE FEED
# The SRAM's inputs need some 50 ps of hold, so an SRAM clocked at the registers' mean took about 950 delay cells
# on its address and write data at 833 ps; clocked sram_clock_lead earlier it takes a few hundred, and its read
# paths gain the time. Each SRAM clock pin gets a buffer of its own beside it, fed through a stub buffer from the
# feed, which comes well before the registers. The ECO stage delays each stub on the routed wires until its SRAM
# comes sram_clock_lead before the mean. Hung on a leaf net directly, the pin's 25 fF made the leaf's flops late.
set index 0
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] - sram_x sram_y
  set stub [place_clock_buffer clk_sram_stub_$index $sram_stub_cell $feed_inset $spine_axis]
  set buffer [place_clock_buffer clk_sram_$index $sram_clock_cell [um $sram_x] [um $sram_y]]
  set stub_net [clock_net clk_sram_stub_wire_$index]
  set net [clock_net clk_sram_wire_$index]
  $feed_net setDoNotTouch 0
  [$stub findITerm A] connect $feed_net
  $feed_net setDoNotTouch 1
  [$stub findITerm Y] connect $stub_net
  [$buffer findITerm A] connect $stub_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "clock: %s through %s from the feed" [$sram getName] [$buffer getName]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Registers that the tree builder hangs on a tap's own net are moved below, to a buffer of the tree that reaches
# the clk port with no clock gate between.
proc ungated {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach port [$net getBTerms] { return [expr {[$port getName] eq "clk"}] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} { return 0 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

set tree_drivers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $inst]} continue
  lappend tree_drivers $inst
}

# TILE PINS
# Each tile's registers sit behind its own tree, whose delay its slow Liberty gives as max_clock_tree_path. The
# tile pins hang on the trunk with no delay cells, and the report shows how far each lies from the registers' mean
# less that delay. The placement estimate prices the trunk's long wires far above their extraction (release 1.3's
# trunk read 405 ps here and 333 ps at sign-off), so the balance is judged on the routed wires in the ECO stage.
set tile_insertion [tile_tree_delay]
set tile_target [expr {$register_mean - $tile_insertion}]
puts [format "clock: registers at %.1f ps on average at SS, tile tree %.1f ps, tile pins aimed at %.1f ps" \
  $register_mean $tile_insertion $tile_target]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set pin [$inst getName]/clk
  puts [format "clock: %s at %.1f ps, aim %.1f ps" $pin [pin_latency $pin] $tile_target]
}
detailed_placement

# REGISTERS ON THE TAPS
# A register that the tree builder hangs on a tap's own net is clocked some 200 ps before the rest (res_valid in
# the east zone), which the result port's hold then paid for with delay cells in its setup path. Each such
# register is moved to the tree net nearby whose clock comes nearest the registers' mean, and gets delay cells
# in front of its clock pin until it comes within tile_clock_step of that mean, as sign-off's port skew asks.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean_now [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set moved_early 0
foreach tap $taps {
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    set best ""
    set best_score 1e12
    foreach driver $tree_drivers {
      if {[lsearch -exact $taps $driver] >= 0} continue
      lassign [$driver getLocation] driver_x driver_y
      set distance [um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set miss [expr {abs([pin_latency [$driver getName]/Y] - $register_mean_now)}]
      set score [expr {$distance <= $sram_clock_reach ? $miss : 1e6 + $distance}]
      if {$score < $best_score} {
        set best $driver
        set best_score $score
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    estimate_parasitics -placement
    set pin [string map {[ \\[ ] \\]} [$inst getName]]/CLK
    set added 0
    while {[pin_latency $pin] < $register_mean_now - $tile_clock_step && $added < 8} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $pin] -location [list [um $x] [um $y]] \
        -buffer_name clk_delay -net_name clk_delay_wire
      estimate_parasitics -placement
      incr added
    }
    puts [format "clock: %s moved from %s to %s, at %.1f ps after %d delay cells" [$inst getName] [$tap getName] \
      [$best getName] [pin_latency $pin] $added]
    incr moved_early
  }
}
estimate_parasitics -placement
puts "clock: $moved_early registers moved off the taps"

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# SCAN ORDER BY CLOCK BRANCH
# The top's flops in each tile's chain are taken again branch by branch down the built tree, as in the tile, so
# that consecutive flops share their gate or the buffer above it.
set arrivals [scan_clock_arrivals]
set reordered 0
set buffers {}
foreach name {n0 n1 n2 n3 s0 s1 s2 s3} {
  for {set k 0} {$k < $scan_chains / 8} {incr k} {
    set pin [[$block findInst u_tile_$name] findITerm "scan_out\[$k\]"]
    lassign [scan_segment_from [$pin getNet] buffers] head flops tail
    scan_reorder_by_branch $head $flops $tail $arrivals
    incr reordered [llength $flops]
  }
}
puts "scan: $reordered top flops taken again by clock branch, [scan_drop_idle_buffers $buffers] idle buffers dropped"
estimate_parasitics -placement

# SCAN HEADS OPEN TO HOLD REPAIR
# The last wire of each scan input, from its last repeater to the first flop or tile, is freed again, so that
# hold repair can pad the path from the port, whose earliest change is at the clock edge.
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} continue
  set net [$port getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match scan_repeater* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  unset_dont_touch [get_nets [$net getName]]
}

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports $port_buffer_cell
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints_complete
check_supplies_connected
check_macros_legal
check_slvt_share $slvt_limit

# REPORTS
set reports $route_dir/reports
file mkdir $reports
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/8_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/8_hold.rpt
report_stage 8_cts $reports/8_summary.rpt

save_layout $route_dir/8_cts
