source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
file mkdir $results_dir

# DESIGN
read_platform_lefs [list $sram_lef $tile_lef]
read_verilog $netlist
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
source flow/common/floorplan.tcl

# SIZES FROM THE VIEWS
set sram_view [[ord::get_db] findMaster $sram_master]
set tile_view [[ord::get_db] findMaster $tile_master]
set sram_width  [um [$sram_view getWidth]]
set sram_height [um [$sram_view getHeight]]
set tile_width  [um [$tile_view getWidth]]
set tile_height [um [$tile_view getHeight]]

# DIE AND ZONES
# The die is a column of SRAMs tall with the gaps between them. The tile's abstract must have the outline that this
# floorplan gave it, and the spine takes what the two tile rows leave.
set die_height   [expr {[die_rows] * $row_height}]
set tile_rows    [expr {int(round($tile_height / $row_height))}]
if {$tile_rows != [tile_rows]} {
  error "floorplan: the tile is $tile_rows rows tall, the floorplan gives it [tile_rows]"
}
set spine_bottom $tile_height
set spine_top    [expr {$die_height - $tile_height}]
set spine_height [expr {$spine_top - $spine_bottom}]
set spine_axis   [expr {$die_height / 2.0}]

set sram_columns_x [lindex [sram_column_x] 0]
set tile_field_x [tile_field_x]
set tile_pitch   [tile_pitch $tile_width]
set die_width    [die_width $tile_width]
check_die_area $tile_width

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, spine %.3f um, tile field from x %.3f, tile pitch %.3f" \
  $die_width $die_height $spine_height $tile_field_x $tile_pitch]

# SRAM COLUMNS
# The settings give each macro its column, place in the column and orientation. The macros of a column stand one
# SRAM and a gap apart from the north edge down, and the last one ends at the south edge.
set target_macros {}
set source_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  if {[regexp -nocase {tgt|target} [$inst getName]]} {
    lappend target_macros $inst
  } elseif {[regexp -nocase {src|source} [$inst getName]]} {
    lappend source_macros $inst
  } else {
    error "SRAM [$inst getName] belongs to neither list buffer"
  }
}
if {[llength $target_macros] != 2 || [llength $source_macros] != 4} {
  error "expected 2 target and 4 source SRAMs, found [llength $target_macros] and [llength $source_macros]"
}
set sram_macros [concat $target_macros $source_macros]

# SRAM pins run on M4, whose tracks repeat every 0.048 um from 0.012. A macro turned R180 or MX has its pins
# 0.036 um off the grid of its origin, which its origin makes up.
proc sram_origin_y {y orientation} {
  if {$orientation in {R180 MX}} {
    return [expr {[snap_down [expr {$y - 0.024}] 0.048] + 0.024}]
  }
  return [snap_down $y 0.048]
}

set sram_step [expr {([sram_rows] + $sram_gap_rows) * $row_height}]
set placed {}
foreach column $sram_columns x $sram_columns_x {
  if {[llength $column] != $sram_stack} {
    error "floorplan: an SRAM column holds [llength $column] macros, the settings give $sram_stack"
  }
  for {set place 0} {$place < $sram_stack} {incr place} {
    lassign [lindex $column $place] index orientation
    set inst [lindex $sram_macros $index]
    set y [expr {$die_height - $sram_height - $place * $sram_step}]
    if {$place == $sram_stack - 1} { set y 0 }
    place_macro -macro_name [$inst getName] -location [list $x [sram_origin_y $y $orientation]] \
      -orientation $orientation -exact
    lappend placed $index
  }
}
if {[lsort -integer $placed] ne {0 1 2 3 4 5}} {
  error "floorplan: the SRAM columns place macros $placed, not each of the six once"
}

# TILES
# North tiles are placed R0 and south tiles MX, so both rows face the spine
# with their pin edges.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$tile_field_x + $column * $tile_pitch}]
  place_macro -macro_name u_tile_n$column -location [list $x $spine_top] -orientation R0 -exact
  place_macro -macro_name u_tile_s$column -location [list $x 0] -orientation MX -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# CHANNEL KEEP-OUTS
# Soft blockages keep the placer out of the channels between tiles, while
# repair can still put buffers there.
foreach row {n s} {
  for {set column 0} {$column < 3} {incr column} {
    set left  [[$block findInst u_tile_${row}$column] getBBox]
    set right [[$block findInst u_tile_${row}[expr {$column + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $blockage setSoft
  }
}

# PINS
# Streams, clocks, resets and scan inputs enter at the west edge, results,
# ring output and scan outputs leave at the east edge. Every group is
# centred on the spine axis or stacked beside it, on M6 across the SRAMs.
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - bit_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - bit_b
  if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

proc place_edge_pins {names x y step} {
  global pin_layer pin_depth
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_depth 0.032] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  return $y
}

set west_core [concat [ports_like clk] [ports_like rst_n] [ports_like scan_en]]
set west_north [concat [ports_like tgt_valid] [ports_like tgt_ready] [ports_like tgt_data*]]
set west_south [concat [ports_like src_valid] [ports_like src_ready] [ports_like src_data*]]
set west_ring  [concat [ports_like ring_clk] [ports_like ring_rst_n] [ports_like ring_in_*]]
set west_scan  [ports_like scan_in*]

set half_core [expr {[llength $west_core] / 2}]
set y [place_edge_pins $west_core 0 [expr {$spine_axis - $half_core * $pin_pitch}] $pin_pitch]
set y [place_edge_pins $west_north 0 $y $pin_pitch]
place_edge_pins $west_ring 0 [expr {$y + 4 * $pin_pitch}] $pin_pitch
set y [place_edge_pins $west_south 0 [expr {$spine_axis - ($half_core + 1) * $pin_pitch}] -$pin_pitch]
place_edge_pins $west_scan 0 [expr {$y - 4 * $pin_pitch}] -$pin_pitch

set east_results [concat [ports_like res_valid] [ports_like res_data*]]
set east_ring    [ports_like ring_out_*]
set east_scan    [ports_like scan_out*]
set half_results [expr {[llength $east_results] / 2}]
set y [place_edge_pins $east_results $die_width [expr {$spine_axis - $half_results * $pin_pitch}] $pin_pitch]
place_edge_pins $east_ring $die_width [expr {$y + 4 * $pin_pitch}] $pin_pitch
place_edge_pins $east_scan $die_width [expr {$spine_axis - ($half_results + 5) * $pin_pitch}] -$pin_pitch

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the floorplan"
  }
}

save_stage 1_floorplan
