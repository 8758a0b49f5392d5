source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
read_db $results_dir/2_taps.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

# ZONES FROM THE FLOORPLAN
set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set north_tile [[$block findInst u_tile_n0] getBBox]
set south_tile [[$block findInst u_tile_s0] getBBox]
set spine_bottom [um [$south_tile yMax]]
set spine_top    [um [$north_tile yMin]]
set spine_axis   [expr {($spine_bottom + $spine_top) / 2.0}]
set tile_height  [um [$north_tile dy]]
# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset 1.0

# M8 BANDS
# Each band of M8 straps is counted from an anchor edge, VDD and VSS in
# turn every half pitch, and ends where the next strap would leave it.
proc m8_band {anchor direction first_net first_distance reach width} {
  global m8_pitch
  set other [expr {$first_net eq "VDD" ? "VSS" : "VDD"}]
  foreach net [list $first_net $other] start [list $first_distance [expr {$first_distance + $m8_pitch / 2.0}]] {
    set places {}
    for {set distance $start} {$distance + $width / 2.0 <= $reach} {set distance [expr {$distance + $m8_pitch}]} {
      lappend places [expr {$anchor + $direction * $distance}]
    }
    if {![llength $places]} continue
    add_pdn_stripe -grid core -layer M8 -width $width -nets $net -pitch $m8_pitch \
      -offset [tcl::mathfunc::min {*}$places] -number_of_straps [llength $places]
  }
}

# Each tile row gets the same pattern counted from its pin edge, so every
# tile sees the same via stacks in its own coordinates, R0 or MX.
set tile_reach [expr {$tile_height - $m8_width}]
m8_band $spine_top 1 VDD $m8_tile_edge $tile_reach $m8_width
m8_band $spine_bottom -1 VDD $m8_tile_edge $tile_reach $m8_width

# The spine gets the same pitch from its axis outwards, with narrower
# straps to leave more of its M6 tracks to signals.
set spine_reach [expr {$spine_top - $spine_axis - 1.0}]
m8_band $spine_axis 1 VSS [expr {$m8_pitch / 4.0}] $spine_reach $m8_spine_width
m8_band $spine_axis -1 VSS [expr {$m8_pitch / 4.0}] $spine_reach $m8_spine_width

# M9 under the bumps
# VDD and VSS bumps sit on 40 um grids offset by half a pitch, with a VDD
# bump at bump_offset from the die centre. The M9 straps alternate every 4 um, so each 16 um bump
# covers two straps of its own net.
set bump_vdd_x0 [expr {fmod($die_width / 2.0 + [lindex $bump_offset 0], $bump_pitch)}]
set bump_vdd_y0 [expr {fmod($die_height / 2.0 + [lindex $bump_offset 1], $bump_pitch)}]
set m9_vdd_x0 [expr {fmod($bump_vdd_x0 - $m9_pitch / 2.0 + $bump_pitch, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -starts_with POWER \
  -offset $m9_vdd_x0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $m5_m8_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAMS
# M5 straps cross the macros' M4 supply pins, and stack up to M8 where
# they meet the M8 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo $sram_grid_halo_y $macro_halo $sram_grid_halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch 4.32 \
  -spacing [expr {2.16 - $m5_width}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $m5_m8_max_rows

# TILES
# The tiles' own M5 straps are their supply pins. Via stacks join them to
# the M8 straps wherever the two cross, which leaves M6 and M7 free between
# the M8 straps.
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE \
  -halo [list $macro_halo 0 $macro_halo 0] -grid_over_pg_pins
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $m5_m8_max_rows

pdngen -failed_via_report $results_dir/failed_vias.rpt

# SUPPLY POINTS
# Each bump whose centre lies over the die feeds the M9 straps of its net
# under its pad, also where the pad reaches past the die edge, because the
# bump array runs on over the neighbouring blocks. Sign-off takes those
# points as the grid's sources, three along each strap.
set bump_file [open $results_dir/bumps.csv w]
set sources_file [open $results_dir/hambo_fpc_sources.toml w]
puts $sources_file "\[power\]"
foreach net {VDD VSS} first_x [list $bump_vdd_x0 [expr {$bump_vdd_x0 + $bump_pitch / 2.0}]] \
                     first_y [list $bump_vdd_y0 [expr {$bump_vdd_y0 + $bump_pitch / 2.0}]] {
  set points {}
  for {set x [expr {fmod($first_x, $bump_pitch)}]} {$x <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {fmod($first_y, $bump_pitch)}]} {$y <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $bump_file [format "%s,%.3f,%.3f" $net $x $y]
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
          set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          if {abs($strap_x - $x) > $bump_size / 2.0} { continue }
          foreach offset {-6.0 0.0 6.0} {
            set point_y [expr {$y + $offset}]
            if {$point_y < 0 || $point_y > $die_height} { continue }
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  puts $sources_file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $bump_file
close $sources_file

# TILE SUPPLY POINTS
# The via stacks that land on each tile's M5 straps, in the tile's own
# coordinates, are the supply points of the tile's drop analysis. Every
# tile must see the same set, whatever its orientation.
proc tile_supply_points {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set points {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} { continue }
        if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} { continue }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} { set via [$wire getTechVia] }
        if {[[$via getBottomLayer] getName] ne "M5"} { continue }
        set x [expr {(([$wire xMin] + [$wire xMax]) / 2.0 - [$box xMin]) / $dbu}]
        set y [expr {(([$wire yMin] + [$wire yMax]) / 2.0 - [$box yMin]) / $dbu}]
        if {$orient eq "MX"} { set y [expr {([$box yMax] - [$box yMin]) / double($dbu) - $y}] }
        lappend points [format "%s %.3f %.3f" $net $x $y]
      }
    }
  }
  return [lsort -unique $points]
}

set reference_points [tile_supply_points [$block findInst u_tile_n0]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  if {[tile_supply_points $inst] ne $reference_points} {
    error "tile [$inst getName] sees other via stacks than u_tile_n0"
  }
}
set tile_file [open $results_dir/force_tile_sources.toml w]
puts $tile_file "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point $reference_points {
    lassign $point point_net x y
    if {$point_net eq $net} { lappend points [format {["M5", %.3f, %.3f]} $x $y] }
  }
  puts $tile_file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $tile_file
puts "via stacks a tile: [llength $reference_points]"

save_stage 3_grid
