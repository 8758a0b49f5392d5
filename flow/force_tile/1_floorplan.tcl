source flow/force_tile/config.tcl
source flow/common/setup.tcl

# DESIGN
read_platform_lefs
read_corner_libraries SS
read_verilog $netlist
link_design $design_name
read_sdc $sdc_file
set_dont_use $dont_use_cells

# OUTLINE
# The core holds the synthesized cells at the planned utilization, counting every flop at the size of its scan
# twin, because the swap comes after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $utilization}]

# The top leaves the tile its rows beside the spine. The core takes all but the pin and north margins, and the
# width follows from the core area.
source flow/common/floorplan.tcl
set tile_rows [tile_rows]
set rows [expr {$tile_rows - $tile_pin_rows - $tile_north_rows}]
if {$rows % 2} {
  error "floorplan: the core has $rows rows, an odd count"
}
set pin_margin  [expr {$tile_pin_rows * $row_height}]
set core_height [expr {$rows * $row_height}]
set height [expr {$tile_rows * $row_height}]
set width [snap_up [expr {$core_area / $core_height}] $site_width]

set pin_count 0
foreach port $pin_order {
  set bits [llength [get_ports -quiet $port\[*\]]]
  incr pin_count [expr {$bits ? $bits : [llength [get_ports $port]]}]
}
set pin_step [expr {[tcl::mathop::+ {*}$pin_steps] / [llength $pin_steps]}]
set pin_span [expr {$pin_count * $pin_step}]
if {$pin_span + 2 * $pin_edge_spare > $width} {
  error [format "floorplan: %d pins over %.2f um do not fit the %.3f um edge" $pin_count $pin_span $width]
}
check_die_area $width
puts "floorplan: cell area [format %.1f $cell_area] um2 with scan flops, $pin_count pins over [format %.2f $pin_span] um"
puts "floorplan: die [format %.3f $width] x [format %.3f $height] um, $rows rows"

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $pin_margin $width [expr {$pin_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# PINS
# Pins run west to east in the order of the list, bit 0 first, centred on the edge, each the next of pin_steps
# after the one before.
set x [expr {($width - $pin_span) / 2.0 + [lindex $pin_steps 0] / 2.0}]
set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
set pin_index 0
foreach port $pin_order {
  set bits [lsort -dictionary [lmap bit [get_ports -quiet $port\[*\]] { get_name $bit }]]
  if {![llength $bits]} {
    set bits [get_name [get_ports $port]]
  }
  foreach bit $bits {
    place_pin -pin_name $bit -layer $pin_layer -location [list $x [expr {$pin_length / 2.0}]] \
      -pin_size [list $pin_width $pin_length]
    set x [expr {$x + [lindex $pin_steps [expr {$pin_index % [llength $pin_steps]}]]}]
    incr pin_index
  }
}

save_stage 1_floorplan
