source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
open_stage 4_scan_swap SS [list $sram_lib $tile_lib]
repair_to_limits

# RING ZONE
# The ring's registers, its reset synchronizer and both crossings are held to the spine's west part, next to
# the ring ports on the west edge, so that ring_clk gets a small tree there. The zone spans ring_zone_width of
# the spine from the first tile column and ring_zone_height about the spine axis, clear of the tiles' input
# pins, where a zone of the spine's full height crowded the routes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north_tile [[$block findInst u_tile_n0] getBBox]
set south_tile [[$block findInst u_tile_s0] getBBox]
set axis [expr {([$south_tile yMax] + [$north_tile yMin]) / 2}]
set half_height [expr {round($ring_zone_height * $dbu / 2)}]
set ring_zone [odb::dbRegion_create $block ring_zone]
$ring_zone setRegionType INCLUSIVE
odb::dbBox_create $ring_zone [$north_tile xMin] [expr {$axis - $half_height}] \
  [expr {[$north_tile xMin] + round($ring_zone_width * $dbu)}] [expr {$axis + $half_height}]
set ring_members 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_ring_segment|u_ring_reset_sync|u_config_crossing|u_status_crossing)\.} [$inst getName]]} {
    $ring_zone addInst $inst
    incr ring_members
  }
}
puts "ring zone: $ring_members registers"

# RESULT ZONE
# The result registers drive the east edge's ports through an inverter and the port buffer, within 500 ps less
# their clock's arrival. They are held to the die's east strip beside the result pins, so that the wire to the
# edge is short.
set die [$block getDieArea]
set result_pins [lmap port [$block getBTerms] {
  expr {[regexp {^res_(valid|data)} [$port getName]] ? $port : [continue]}
}]
set pin_ys [lmap port $result_pins { [[lindex [$port getBPins] 0] getBBox] yMin }]
set margin [expr {round($result_zone_margin * $dbu)}]
set result_zone [odb::dbRegion_create $block result_zone]
$result_zone setRegionType INCLUSIVE
odb::dbBox_create $result_zone [expr {[$die xMax] - round($result_zone_width * $dbu)}] \
  [expr {[tcl::mathfunc::min {*}$pin_ys] - $margin}] [$die xMax] [expr {[tcl::mathfunc::max {*}$pin_ys] + $margin}]
set result_members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_accumulator_bank\.res_(valid|data)} [$inst getName]]} {
    $result_zone addInst $inst
    incr result_members
  }
}
puts "result zone: $result_members registers by [llength $result_pins] pins"

# GLOBAL PLACEMENT
# The timing-driven passes size and buffer the netlist on a rough placement. Their changes are not kept, so that
# repair buffers the nets once the cells stand where they stay.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
place_global $place_seed -density $place_density -timing_driven -keep_resize_below_overflow 0

# CHECKS
estimate_parasitics -placement
check_constraints_complete 1
check_supplies_connected
check_macros_legal

save_stage 5_global_place
