source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
read_db $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

# ROWS AND TAPS
# The tap step can leave a row piece under 14 um beside a macro without a
# tap (the SRAM channels and the channels between tiles). Every row piece is
# checked, and one that has none gets a tap at each end and every
# 2 * tap_distance between.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $sram_halo_y

set tap_view [[ord::get_db] findMaster $tap_master]
set tap_width [um [$tap_view getWidth]]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} { continue }
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps_in_row 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { incr taps_in_row }
    }
  }
  if {$taps_in_row > 0} { continue }
  set x0 [um [$box xMin]]
  set x1 [expr {[um [$box xMax]] - $tap_width}]
  set places [list $x0]
  for {set x [expr {$x0 + 2 * $tap_distance}]} {$x < $x1} {set x [expr {$x + 2 * $tap_distance}]} {
    lappend places [snap_down $x $site_width]
  }
  if {$x1 - $x0 > $tap_distance} { lappend places $x1 }
  foreach x $places {
    set tap [odb::dbInst_create $block $tap_view "TAP_CHANNEL_$added_taps"]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {round($x * $dbu)}] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added_taps
  }
}
puts "taps added in narrow rows: $added_taps"

save_stage 2_taps
