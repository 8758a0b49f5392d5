source flow/common/platform.tcl

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "top"}]
set design [expr {$level eq "tile" ? "force_tile" : "hambo_fpc"}]
set outline [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "released"}]
set failures 0

proc stop {message} {
  global design
  puts "$design: $message"
  exit 1
}

proc figure {name value limit pass} {
  global failures
  if {$pass} {
    puts [format "%-28s %-14s %-24s ok" $name $value $limit]
  } else {
    puts [format "%-28s %-14s %-24s FAIL" $name $value $limit]
    incr failures
  }
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Settings are read from the flow's own configuration, in a fresh interpreter, so that FLOW_OUTLINE brings in a
# derivative's settings exactly as in the flow. A setting that cannot be read stops the check.
proc flow_eval {files script} {
  set reader [interp create]
  set failed [catch {
    foreach file $files { $reader eval [list source $file] }
    $reader eval $script
  } value]
  interp delete $reader
  if {$failed} { stop "cannot read the settings ($script from [join $files {, }]): $value" }
  return $value
}

proc flow_setting {file name} { return [flow_eval [list $file] [list set $name]] }

proc read_layout {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    stop "cannot read the DEF in $variable ([expr {[info exists ::env($variable)] ? $::env($variable) : "not set"}])"
  }
  read_def $::env($variable)
  return $::env($variable)
}

# NETLIST WALKS
proc is_scan_flop {inst} { return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}] }
proc is_flop {inst} { return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] }
proc is_repeater {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The next stop of a scan chain after a net: a scan flop's SI, a tile's
# scan input, or the chain's output port, passing through repeaters. Where
# the chain shares a functional net that repair buffered, the next SI can
# sit deep in that net's buffer tree (the reset synchronizer's output on one
# chain of the square derivative), so the walk goes as deep as the clock
# walk below.
proc next_stop {net end_port {depth 0}} {
  if {$net eq "NULL" || $depth > 40} { return {} }
  foreach port [$net getBTerms] {
    if {[$port getName] eq $end_port} { return [list port $port] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $inst]} { return [list flop $inst] }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} { return [list tile $inst $bit] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set stop [next_stop [output_net $inst] $end_port [expr {$depth + 1}]]
      if {[llength $stop]} { return $stop }
    }
  }
  return {}
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

# Walks chain from scan_in[chain] to scan_out[chain]. Returns the flops
# met, the clock ports they hang on, and the tile chains passed through.
proc walk_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { return [list {} {} {} "no port scan_in\[$chain\]"] }
  set net [$port getNet]
  set flops {}
  set roots {}
  set tiles {}
  while {1} {
    set stop [next_stop $net "scan_out\[$chain\]"]
    switch [lindex $stop 0] {
      port {
        return [list $flops [lsort -unique $roots] $tiles ""]
      }
      flop {
        set flop [lindex $stop 1]
        if {[lsearch -exact $flops $flop] >= 0} { return [list $flops $roots $tiles "loop at [$flop getName]"] }
        lappend flops $flop
        lappend roots [clock_root [$flop findITerm CLK]]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { set net [output_net $flop] }
      }
      tile {
        lassign $stop - tile bit
        lappend tiles [list [$tile getName] $bit]
        lappend roots [clock_root [$tile findITerm clk]]
        set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
      }
      default {
        return [list $flops $roots $tiles "broken after [llength $flops] flops"]
      }
    }
  }
}

proc check_scan {chains max_flops {tile_lengths {}}} {
  set block [ord::get_db_block]
  set on_chain [dict create]
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [walk_chain $chain] flops roots tiles problem
    set length [llength $flops]
    foreach entry $tiles {
      set bit [lindex $entry 1]
      if {![dict exists $tile_lengths $bit]} {
        set problem "tile chain $bit has no length"
        continue
      }
      incr length [dict get $tile_lengths $bit]
    }
    foreach flop $flops { dict incr on_chain [$flop getName] }
    set longest [expr {max($longest, $length)}]
    figure "scan chain $chain" "$length flops" "at most $max_flops" [expr {$problem eq "" && $length <= $max_flops}]
    if {$problem ne ""} { puts "  chain $chain: $problem" }
    figure "scan chain $chain clocks" [join $roots ,] "one clock port" [expr {[llength $roots] == 1 && $roots ne "none"}]
  }
  set flops 0
  set missing 0
  set plain 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    incr flops
    if {![is_scan_flop $inst]} { incr plain; continue }
    if {![dict exists $on_chain [$inst getName]]} {
      incr missing
      if {$missing <= 5} { puts "  off every chain: [$inst getName]" }
    }
  }
  set twice [llength [lsearch -all -inline -not [dict values $on_chain] 1]]
  figure "scan flops off chains" "$missing of $flops" "0" [expr {$missing == 0}]
  figure "flops without scan" $plain "0" [expr {$plain == 0}]
  figure "flops on two chains" $twice "0" [expr {$twice == 0}]
}

proc pin_edge {port} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

proc check_pin_sides {sides} {
  set wrong 0
  set ports 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$port getName]
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} { set expected $side; break }
    }
    if {[llength [$port getBPins]] == 0} {
      set edge unplaced
    } else {
      set edge [pin_edge $port]
    }
    if {$edge ne $expected} {
      incr wrong
      if {$wrong <= 5} { puts "  $name on $edge, expected $expected" }
    }
  }
  figure "ports off their edge" "$wrong of $ports" "0" [expr {$wrong == 0}]
}

proc check_pin_layers {top_layer} {
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set above 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
      }
    }
  }
  figure "signal pins above $top_layer" $above "0" [expr {$above == 0}]
}

# FORCE TILE
if {$level eq "tile"} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  set def [read_layout TILE_DEF]
  set block [ord::get_db_block]
  puts "force_tile: $def, outline $outline"

  # Utilization
  set target 58.0
  set tolerance 5.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  figure "tile utilization" [format "%.1f%%" $utilization] "$target +- $tolerance %" \
    [expr {abs($utilization - $target) <= $tolerance}]

  # Pins and layers
  check_pin_sides {* south}
  set top_layer [flow_setting flow/force_tile/config.tcl max_layer]
  figure "tile top signal layer" $top_layer "M5" [expr {$top_layer eq "M5"}]
  check_pin_layers M5

  # Scan
  set chains [flow_setting flow/force_tile/config.tcl scan_chains]
  figure "tile scan chains" $chains "4" [expr {$chains == 4}]
  check_scan $chains 3000
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts "tile_chain $chain [llength [lindex [walk_chain $chain] 0]]"
  }

  puts "force_tile: $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# TOP
# The tile's own figures come first, from a session of its own, and its
# chain lengths count into the top's chains.
catch {exec -ignorestderr env CHECK_LEVEL=tile [info nameofexecutable] -exit -no_init [info script] 2>@1} tile_report
set tile_lengths [dict create]
foreach line [split $tile_report "\n"] {
  if {[regexp {^tile_chain (\d+) (\d+)$} $line -> chain length]} {
    dict set tile_lengths $chain $length
  } elseif {[regexp {FAIL$|^force_tile:|^  } $line] || [regexp {ok$} $line]} {
    puts $line
  }
  if {[regexp {FAIL$} $line]} { incr failures }
}
figure "tile check ran" [expr {[dict size $tile_lengths] ? "yes" : "no"}] "yes" [dict size $tile_lengths]

if {![info exists ::env(TILE_LEF)] || ![file readable $::env(TILE_LEF)]} { stop "cannot read the tile's LEF in TILE_LEF" }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $::env(TILE_LEF)
set def [read_layout TOP_DEF]
set block [ord::get_db_block]
puts "hambo_fpc: $def, outline $outline"

# Pins
check_pin_sides {
  res_* east ring_out_* east scan_out* east
  src_* west tgt_* west ring_in_* west scan_in* west scan_en west
  clk west ring_clk west rst_n west ring_rst_n west
}
set top_layer [flow_setting flow/hambo_fpc/config.tcl max_signal_layer]
figure "top signal layer" $top_layer "M7" [expr {$top_layer eq "M7"}]
check_pin_layers M7

# Outline
# Width over height and area of the die, against the settings that sized it.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set area [expr {$die_width * $die_height}]
set aspect_range [flow_setting flow/common/floorplan.tcl aspect_range]
set area_goal [flow_setting flow/common/floorplan.tcl die_area_goal]
if {[llength $aspect_range] != 2 || ![string is double -strict [lindex $aspect_range 0]] ||
    ![string is double -strict [lindex $aspect_range 1]] || ![string is double -strict $area_goal]} {
  stop "aspect_range {$aspect_range} or die_area_goal $area_goal is not a number"
}
lassign $aspect_range lowest highest
puts [format "die %.3f x %.3f um" $die_width $die_height]
figure "die width over height" [format "%.3f" $aspect] "$lowest to $highest" \
  [expr {$aspect >= $lowest && $aspect <= $highest}]
figure "die area" [format "%.0f um2" $area] [format "at most %.0f um2" $area_goal] [expr {$area <= $area_goal}]

# Macros
# Each SRAM is found as the flow finds it (target buffer first, then source buffer, each by name) and must stand in
# its column of sram_columns, at its place from the north, in the orientation given there.
set sram_master [flow_setting flow/hambo_fpc/config.tcl sram_master]
set tile_master [flow_setting flow/hambo_fpc/config.tcl tile_master]
set sram_columns [flow_setting flow/common/floorplan.tcl sram_columns]
set sram_columns_x [lindex [flow_eval {flow/common/platform.tcl flow/common/floorplan.tcl} sram_column_x] 0]
if {[llength $sram_columns_x] != [llength $sram_columns]} {
  stop "sram_zone has [llength $sram_columns_x] SRAM columns, sram_columns [llength $sram_columns]"
}

set target_macros {}
set source_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {[regexp -nocase {tgt|target} [$inst getName]]} {
    lappend target_macros $inst
  } elseif {[regexp -nocase {src|source} [$inst getName]]} {
    lappend source_macros $inst
  }
}
set sram_macros [concat $target_macros $source_macros]

set expected [dict create]
foreach column $sram_columns x $sram_columns_x {
  set place 0
  foreach entry $column {
    lassign $entry index orientation
    if {$index >= 0 && $index < [llength $sram_macros]} {
      dict set expected [lindex $sram_macros $index] [list $orientation $x $place]
    }
    incr place
  }
}

# The place in a column counts the macros at the column's x from the north.
set column_macros [dict create]
foreach inst $sram_macros {
  dict lappend column_macros [[$inst getBBox] xMin] $inst
}
set column_place [dict create]
dict for {x insts} $column_macros {
  set place 0
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $insts] {
    dict set column_place $inst $place
    incr place
  }
}

set wrong 0
set misplaced 0
set dbu [$block getDbUnitsPerMicron]
foreach inst $sram_macros {
  set name [$inst getName]
  if {![dict exists $expected $inst]} {
    incr wrong
    incr misplaced
    puts "  $name is in no column of sram_columns"
    continue
  }
  lassign [dict get $expected $inst] orientation x place
  if {[$inst getOrient] ne $orientation} {
    incr wrong
    puts "  $name is [$inst getOrient], expected $orientation"
  }
  set measured_x [um [[$inst getBBox] xMin]]
  if {abs($measured_x - $x) > 0.5 / $dbu || [dict get $column_place $inst] != $place} {
    incr misplaced
    puts [format "  %s is at x %.3f um, place %d of its column, expected x %.3f um, place %d" $name $measured_x \
      [dict get $column_place $inst] $x $place]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set orientation [expr {[string match u_tile_n* [$inst getName]] ? "R0" : "MX"}]
  if {[$inst getOrient] ne $orientation} {
    incr wrong
    puts "  [$inst getName] is [$inst getOrient], expected $orientation"
  }
}
set srams [llength $sram_macros]
figure "macros misoriented" "$wrong" "0" [expr {$wrong == 0 && $srams == 6}]
figure "SRAMs off their place" "$misplaced of $srams" "0" [expr {$misplaced == 0 && $srams == 6}]

# Channels and keep-outs
set blockages [$block getBlockages]
foreach side {n s} {
  for {set column 0} {$column < 3} {incr column} {
    set left  [[$block findInst u_tile_${side}$column] getBBox]
    set right [[$block findInst u_tile_${side}[expr {$column + 1}]] getBBox]
    set width [expr {[um [$right xMin]] - [um [$left xMax]]}]
    figure "channel $side$column-$side[expr {$column + 1}]" [format "%.2f um" $width] "0 to 12 um" \
      [expr {$width >= 0 && $width <= 12.0}]
    set covered 0
    foreach blockage $blockages {
      set box [$blockage getBBox]
      if {[$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin] &&
          [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} { set covered 1 }
    }
    figure "keep-out $side$column-$side[expr {$column + 1}]" [expr {$covered ? "present" : "missing"}] "present" $covered
  }
}

# Taps in every row piece
set tap_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend tap_rows [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach x [dict get $tap_rows [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1; break }
    }
  }
  if {!$tapped} { incr bare }
}
figure "rows without a tap" "$bare of [llength [$block getRows]]" "0" [expr {$bare == 0}]

# Scan
set chains [expr {[flow_setting flow/hambo_fpc/config.tcl scan_chains] + 1}]
figure "top scan chains" $chains "33" [expr {$chains == 33}]
check_scan $chains 3000 $tile_lengths

puts "check_floorplan: $failures failures"
exit [expr {$failures ? 1 : 0}]
