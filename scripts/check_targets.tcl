source flow/common/platform.tcl

set level $::env(TARGETS_LEVEL)
set netlist $::env(TARGETS_NETLIST)
set def $::env(TARGETS_DEF)
foreach file [list $netlist $def] {
  if {![file readable $file]} {
    puts "FAIL check targets: $file is missing"
    exit 1
  }
}
set failures 0

proc verdict {pass name value limit} {
  global failures
  set line [format "%-34s %-22s %-22s" $name $value $limit]
  if {$pass} {
    puts "$line ok"
  } else {
    puts "FAIL $line"
    incr failures
  }
}

# VT MIX
# Counted in the final netlist. Taps, fillers and decaps carry no logic and are left out of the count.
set counts {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)\s} $line -> cell flavour]} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    dict incr counts $flavour
  }
}
close $file
set cells [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$cells == 0} {
  puts "FAIL check targets: no cell found in $netlist"
  exit 1
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE slvt_share_%s_pct %.1f" $level $share]
verdict [expr {$share <= 32.0}] "$level SLVT share" [format "%.1f%% of %d cells" $share $cells] "at most 32%"

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$level eq "top"} {
  read_lef $sram_lef
  read_lef $::env(TARGETS_TILE_LEF)
}
read_def $def
set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# CLOCK GATING
# Every clock gate takes its test enable from scan_en, through buffers or pairs of inverters only, so that shift
# reaches every register.
proc reaches_scan_en {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 30} {incr depth} {
    foreach port [$net getBTerms] {
      return [expr {[$port getName] eq "scan_en" && !$inverted}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} { return 0 }
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set gates 0
set wrong 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {![reaches_scan_en [[$inst findITerm SE] getNet]]} {
    incr wrong
    if {$wrong <= 5} { puts "  [$inst getName]: SE does not come from scan_en" }
  }
}
verdict [expr {$gates > 0}] "$level clock gates" $gates "at least one"
verdict [expr {$wrong == 0}] "$level gates off scan_en" $wrong "0"

# OUTLINE AND ARRANGEMENT
# "About twice as wide as tall" is taken as a ratio from 1.75 to 2.25. The specification gives no ratio for a
# derivative outline (FLOW_OUTLINE), which is held to the aspect_range of its own settings instead.
if {$level eq "top"} {
  set ratio_limits {1.75 2.25}
  if {[info exists ::env(FLOW_OUTLINE)]} {
    set reader [interp create]
    set failed [catch {$reader eval {source flow/common/floorplan.tcl; set aspect_range}} ratio_limits]
    interp delete $reader
    if {$failed || [llength $ratio_limits] != 2} {
      puts "FAIL check targets: no aspect_range in the settings of outline $::env(FLOW_OUTLINE): $ratio_limits"
      exit 1
    }
  }
  lassign $ratio_limits lowest highest
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {$ratio >= $lowest && $ratio <= $highest}] "top outline width to height" \
    [format "%.2f (%.1f x %.1f um)" $ratio [um [$die dx]] [um [$die dy]]] "$lowest to $highest"

  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set north {}
  set south {}
  set tile_west [$die xMax]
  set sram_east [$die xMin]
  set srams 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      force_tile {
        if {[$box yMin] >= $middle} { lappend north [$box yMin] } elseif {[$box yMax] <= $middle} { lappend south [$box yMax] }
        set tile_west [expr {min($tile_west, [$box xMin])}]
      }
      fakeram_256x128 {
        incr srams
        set sram_east [expr {max($sram_east, [$box xMax])}]
      }
    }
  }
  set rows_ok [expr {[llength $north] == 4 && [llength $south] == 4 &&
                     [llength [lsort -unique $north]] == 1 && [llength [lsort -unique $south]] == 1}]
  verdict $rows_ok "tiles north and south of the spine" "[llength $north] north, [llength $south] south" "4 in each row"
  if {$rows_ok} {
    set spine [expr {[um [lindex $north 0]] - [um [lindex $south 0]]}]
    puts [format "  spine between the tile rows: %.1f um" $spine]
  }
  verdict [expr {$srams == 6 && $sram_east <= $tile_west}] "SRAMs west of every tile" \
    [format "%d, east edge %.1f um" $srams [um $sram_east]] [format "west of %.1f um" [um $tile_west]]
}

puts "check targets $level: $failures failures"
exit [expr {$failures ? 1 : 0}]
