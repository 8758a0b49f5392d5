source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/corners.tcl
source flow/hambo_fpc/ports.tcl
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

# TAPS
# One tap in the SRAM zone, one at the centre of each tile column and one in the east zone, all on the spine
# axis. Each tap drives both tiles of its column directly and the local tree of its part of the spine.
set tap_places [list [expr {$tile_field_x / 2.0}]]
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

# Every sink on clk goes to the tap nearest it along the spine.
set moved 0
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] - x
  set best 0
  for {set index 1} {$index < [llength $tap_places]} {incr index} {
    if {abs([um $x] - [lindex $tap_places $index]) < abs([um $x] - [lindex $tap_places $best])} { set best $index }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $best]
  incr moved
}
puts "clock: $moved sinks moved to [llength $tap_nets] taps"

# TRUNK
# clk enters on the west edge at the spine axis. A feed buffer halfway takes it to the trunk driver, which sits
# midway between the outer taps, so that the trunk's wire to the SRAM zone and to the east zone are of one length.
set trunk_x [expr {([lindex $tap_places 0] + [lindex $tap_places end]) / 2.0}]
set feed [place_clock_buffer clk_feed $trunk_cell [expr {$trunk_x / 2.0}] $spine_axis]
set driver [place_clock_buffer clk_trunk_driver $trunk_cell $trunk_x $spine_axis]
set feed_net [clock_net clk_feed_wire]
[$feed findITerm A] connect $clock_net
[$feed findITerm Y] connect $feed_net
[$driver findITerm A] connect $feed_net
[$driver findITerm Y] connect $trunk_net
global_connect

# The trunk runs on M6 with M7 branches, at twice the spacing. The kit's width table on M6 and M7 (0.032, then
# 0.16 um) has no double width, and the router tapers any wider rule to the least width, so the rule keeps the
# spacing alone.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunk_nets [list [$clock_net getName] clk_feed_wire clk_trunk_wire]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
  set_net_routing -layers $trunk_layers [get_nets $net]
}
detailed_placement
foreach name {clk_feed clk_trunk_driver} {
  set_dont_touch [get_cells $name]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets $net]
}
foreach tap $taps {
  set_dont_touch [get_cells [$tap getName]]
}

# LOCAL TREES
# The tree builder keeps the trunk, which is under dont_touch, and builds the trees below the taps and on
# ring_clk. It is run on the whole clock rather than on the tap nets, because only then are the branches behind
# the clock gates balanced against the rest.
build_clock_tree $cts_max_skew $cts_max_slew -buf_list $cts_buffers -root_buf $tap_cell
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

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside it, fed from the tree net, within sram_clock_reach, whose
# clock comes nearest sram_clock_lead before the registers' mean, less that buffer's delay. Hung on a leaf net
# directly, the pin's 25 fF made the leaf's flops late. The SRAM's inputs need some 50 ps of hold, so an SRAM
# clocked at the mean took about 950 delay cells on its address and write data at 833 ps; 40 ps earlier it
# takes under 300, and its read paths gain the time. Only nets that reach the clk port with no clock gate
# between qualify, since an SRAM behind a gate would miss its reads and writes.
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
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] - sram_x sram_y
  set best ""
  set best_score 1e12
  foreach inst $tree_drivers {
    lassign [$inst getLocation] x y
    set distance [um [expr {abs($x - $sram_x) + abs($y - $sram_y)}]]
    set miss [expr {abs([pin_latency [$inst getName]/Y] + $sram_buffer_delay - ($register_mean - $sram_clock_lead))}]
    set score [expr {$distance <= $sram_clock_reach ? $miss : 1e6 + $distance}]
    if {$score < $best_score} {
      set best $inst
      set best_score $score
    }
  }
  set name clk_sram_[llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clk_sram_*]]
  set buffer [place_clock_buffer $name $sram_clock_cell [um $sram_x] [um $sram_y]]
  set net [clock_net ${name}_wire]
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "clock: %s through %s from %s" [$sram getName] $name [[[$best findITerm Y] getNet] getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# TILES CLOCKED EARLY
# Each tile's registers sit behind its own tree, whose delay its slow Liberty gives as max_clock_tree_path. The
# tile pin is to see the clock that much before the spine's registers, so that both are clocked together.
# Delay cells go in front of a pin that is earlier than that, each followed by a new look at the latency.
set handle [open $tile_lib_dir/force_tile_slow.lib]
set liberty [read $handle]
close $handle
# The table runs over the slew at the tile pin, and the value at tile_clock_slew is taken.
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
set tile_insertion [lindex $values 0]
foreach slew $slews value $values {
  if {$slew ne "" && $value ne "" && $slew <= $tile_clock_slew} { set tile_insertion $value }
}
set tile_target [expr {$register_mean - $tile_insertion}]
puts [format "clock: registers at %.1f ps on average at SS, tile tree %.1f ps, tile pins aimed at %.1f ps" \
  $register_mean $tile_insertion $tile_target]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set pin [$inst getName]/clk
  set target $tile_target
  set added 0
  while {[pin_latency $pin] < $target - $tile_clock_step && $added < 20} {
    lassign [[$inst findITerm clk] getAvgXY] - x y
    insert_buffer -buffer_cell $tile_delay_cell -load_pins [get_pins $pin] -location [list [um $x] [um $y]] \
      -buffer_name clk_tile_delay -net_name clk_tile_wire
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock: %s aimed at %.1f ps, at %.1f ps after %d delay cells" $pin $target [pin_latency $pin] $added]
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

# SCAN ORDER BY CLOCK ARRIVAL
# The top's flops follow each tile's chain in the order of their clock, latest first, so that its scan paths need
# no hold padding. Placement and stitching came before the tree, which spreads the top's registers over 47 ps.
set arrivals [scan_clock_arrivals]
set reordered 0
set buffers {}
foreach name {n0 n1 n2 n3 s0 s1 s2 s3} {
  for {set k 0} {$k < $scan_chains / 8} {incr k} {
    set pin [[$block findInst u_tile_$name] findITerm "scan_out\[$k\]"]
    lassign [scan_segment_from [$pin getNet] buffers] head flops tail
    scan_reorder_by_arrival $head $flops $tail $arrivals
    incr reordered [llength $flops]
  }
}
puts "scan: $reordered top flops taken again by clock arrival, [scan_drop_idle_buffers $buffers] idle buffers dropped"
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
repair_hold $hold_margin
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
