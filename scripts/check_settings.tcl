source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/floorplan.tcl

set outline [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "released"}]
set failures 0

proc figure {name value limit pass} {
  global failures
  if {$pass} {
    puts [format "%-28s %-14s %-24s ok" $name $value $limit]
  } else {
    puts [format "%-28s %-14s %-24s FAIL" $name $value $limit]
    incr failures
  }
}

# TILE NETLIST
# The floorplan sizes the tile from its synthesized netlist, which comes before placement, so no layout is needed.
set tile_netlist [expr {[info exists ::env(SETTINGS_NETLIST)] ? $::env(SETTINGS_NETLIST) : ""}]
if {![file readable $tile_netlist]} {
  puts "FAIL settings: no synthesized tile netlist at '$tile_netlist'"
  exit 1
}
puts "settings: outline $outline, tile netlist $tile_netlist"

read_platform_lefs
read_corner_libraries SS
read_verilog $tile_netlist
link_design $design_name

# TILE OUTLINE
# The same sum as the tile's floorplan: every flop at the size of its scan twin, over the utilization, over the
# core's height.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {[catch {tile_rows} tile_rows]} {
  puts "FAIL settings: $tile_rows"
  exit 1
}
set core_rows [expr {$tile_rows - $tile_pin_rows - $tile_north_rows}]
set core_height [expr {$core_rows * $row_height}]
set tile_width [snap_up [expr {$cell_area / $utilization / $core_height}] $site_width]
set tile_height [expr {$tile_rows * $row_height}]
puts [format "settings: cell area %.1f um2 with scan flops, tile %.3f x %.3f um, %d core rows" $cell_area \
  $tile_width $tile_height $core_rows]
figure "tile core rows" $core_rows "even" [expr {$core_rows % 2 == 0}]

# TILE PINS
set pin_count 0
foreach port $pin_order {
  set bits [llength [get_ports -quiet $port\[*\]]]
  incr pin_count [expr {$bits ? $bits : [llength [get_ports -quiet $port]]}]
}
set pin_step [expr {[tcl::mathop::+ {*}$pin_steps] / [llength $pin_steps]}]
set pin_span [expr {$pin_count * $pin_step}]
set pin_spare [expr {($tile_width - $pin_span) / 2.0}]
puts [format "settings: %d pins at steps {%s} over %.2f um" $pin_count $pin_steps $pin_span]
figure "tile pin spare at each end" [format "%.2f um" $pin_spare] "at least $pin_edge_spare um" \
  [expr {$pin_spare >= $pin_edge_spare}]

# DIE
set die_width [die_width $tile_width]
set die_height [expr {[die_rows] * $row_height}]
set aspect [expr {$die_width / $die_height}]
set area [expr {$die_width * $die_height}]
lassign $aspect_range lowest highest
puts [format "settings: die %.3f x %.3f um, tile field from x %.3f um" $die_width $die_height [tile_field_x]]
figure "die width over height" [format "%.3f" $aspect] "$lowest to $highest" \
  [expr {$aspect >= $lowest && $aspect <= $highest}]
figure "die area" [format "%.0f um2" $area] [format "at most %.0f um2" $die_area_goal] [expr {$area <= $die_area_goal}]

set channel [expr {[tile_pitch $tile_width] - $tile_width}]
figure "tile channel" [format "%.3f um" $channel] "0 to 12 um" [expr {$channel >= 0 && $channel <= 12.0}]

# SRAM COLUMNS
# Every macro once, each column as deep as sram_stack, one column for each SRAM of sram_zone.
set places {}
set wrong 0
foreach column $sram_columns {
  if {[llength $column] != $sram_stack} { incr wrong }
  foreach entry $column {
    lassign $entry index orientation
    lappend places $index
    if {$orientation ni {R0 R180 MX MY}} { incr wrong }
  }
}
set zone_columns [llength [lindex [sram_column_x] 0]]
if {$zone_columns != [llength $sram_columns] || [lsort -integer $places] ne {0 1 2 3 4 5}} { incr wrong }
figure "SRAM columns" "[llength $sram_columns] of $sram_stack" "$zone_columns, each macro once" [expr {$wrong == 0}]

puts "check_settings: $failures failures"
exit [expr {$failures ? 1 : 0}]
