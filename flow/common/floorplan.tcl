# OUTLINE OF THE CLUSTER
# The top sets the die and the tile's outline, and both flows read them here. The die is a column of SRAMs tall
# with the gaps between them, the spine is sized for the top's logic, and the tiles take the height that is left.
set row_height       0.27
set site_width       0.054
set macro_grid       0.432   ;# macro origins, on both the site and the M5 track grid
set sram_stack       2       ;# SRAMs in each column
set sram_gap_rows    75      ;# between the two SRAMs of a column, where the streams cross on M6
set spine_rows       149     ;# odd, so that the tiles' rows come out even
# West to east, the SRAM columns and the channel east of each in um, wide enough for taps.
set sram_zone        {SRAM 18.0 SRAM 18.0 SRAM 18.0}
# Each column from north to south: the macro, counted over the target SRAMs and then the source SRAMs by name,
# and its orientation. North macros are turned R180, so that their clock pin comes to the spine as the south
# macros' does, and every macro's pins face the channel east of it.
set sram_columns     {{{0 R180} {1 MY}} {{2 R180} {3 MY}} {{4 R180} {5 MY}}}
set tile_channel     10.0    ;# wires and repeaters only
set east_zone        16.0    ;# accumulators and result registers
set die_area_goal    72000.0 ;# um2, the specification's limit
set aspect_range     {1.8 2.2} ;# width over height, about twice as wide as tall
set tile_pin_rows    4       ;# below the tile's core, so its M5 straps stop short of the pins
set tile_north_rows  1       ;# above the tile's core, so the last rail stays inside

# DERIVATIVE OUTLINE
# A derivative's floorplan settings replace the numbers above.
if {[info exists ::env(FLOW_OUTLINE)]} {
  source flow/$::env(FLOW_OUTLINE)/floorplan.tcl
}

proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

# The SRAM's outline from its LEF.
proc sram_size {} {
  global sram_lef
  set handle [open $sram_lef]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "floorplan: no SIZE in $sram_lef"
  }
  return [list $width $height]
}

proc sram_rows {} {
  global row_height
  return [expr {int(ceil([lindex [sram_size] 1] / $row_height - 1e-6))}]
}

proc die_rows {} {
  global sram_stack sram_gap_rows
  return [expr {$sram_stack * [sram_rows] + ($sram_stack - 1) * $sram_gap_rows}]
}

proc tile_rows {} {
  global spine_rows
  set rows [expr {[die_rows] - $spine_rows}]
  if {$rows % 2} {
    error "floorplan: [die_rows] die rows less $spine_rows spine rows do not split into two tile rows"
  }
  return [expr {$rows / 2}]
}

# West to east: the SRAM columns with their channels, four tile columns, the east zone. Each channel ends on the
# macro grid.
proc sram_column_x {} {
  global sram_zone macro_grid
  set places {}
  set x 0.0
  foreach item $sram_zone {
    if {$item eq "SRAM"} {
      lappend places $x
      set x [expr {$x + [lindex [sram_size] 0]}]
    } else {
      set x [snap_up [expr {$x + $item}] $macro_grid]
    }
  }
  return [list $places $x]
}

proc tile_field_x {} {
  return [lindex [sram_column_x] 1]
}

proc tile_pitch {tile_width} {
  global tile_channel macro_grid
  return [snap_up [expr {$tile_width + $tile_channel}] $macro_grid]
}

proc die_width {tile_width} {
  global east_zone site_width
  return [snap_up [expr {[tile_field_x] + 3 * [tile_pitch $tile_width] + $tile_width + $east_zone}] $site_width]
}

proc check_die_area {tile_width} {
  global row_height die_area_goal aspect_range
  set width [die_width $tile_width]
  set height [expr {[die_rows] * $row_height}]
  set area [expr {$width * $height}]
  set aspect [expr {$width / $height}]
  puts [format "floorplan: die %.3f x %.3f um, %.0f um2 against %.0f, aspect %.3f" $width $height $area \
    $die_area_goal $aspect]
  if {$area > $die_area_goal} {
    error [format "floorplan: the die of %.0f um2 exceeds the goal of %.0f um2" $area $die_area_goal]
  }
  lassign $aspect_range lowest highest
  if {$aspect < $lowest || $aspect > $highest} {
    error [format "floorplan: the die's aspect %.3f is outside %s to %s" $aspect $lowest $highest]
  }
}
