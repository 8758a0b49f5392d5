source flow/common/platform.tcl

# NETLIST
# The tile's chains are walked in its own netlist. The top sees the tile through its Liberty view and takes the
# tile's lengths and inversions from the tile's walk.
set level $::env(SCAN_LEVEL)
set netlist $::env(SCAN_NETLIST)
set output $::env(SCAN_CHAIN_FILE)
foreach lib [corner_libs SS] { read_liberty $lib }
if {$level eq "top"} {
  read_liberty $sram_lib
  read_liberty $::env(SCAN_TILE_LIB)
}
if {![file readable $netlist]} {
  puts "scan chains: $netlist is missing"
  exit 1
}
read_verilog $netlist
link_design [expr {$level eq "top" ? "hambo_fpc" : "force_tile"}]

set tile_chains {}
if {$level eq "top"} {
  set file [open $::env(SCAN_TILE_CHAIN_FILE)]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\d+) ([01])$} $line -> chain length inverted]} {
      puts "scan chains: unreadable line in $::env(SCAN_TILE_CHAIN_FILE): $line"
      exit 1
    }
    dict set tile_chains $chain [list $length $inverted]
  }
  close $file
}

# CHAIN WALK
# The next stops after a net: a scan flop's SI, a tile's scan input or a scan output port, passing through
# repeaters.
# Each stop carries the inversion met on the way to it.
proc stops {net inverted depth} {
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[string match scan_out* [get_full_name $port]]} { lappend found [list port $port $inverted] }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {$name eq "SI"} {
      lappend found [list flop $cell $inverted]
    } elseif {$master eq "force_tile" && [regexp {^scan_in\[(\d+)\]$} $name -> bit]} {
      lappend found [list tile $cell $inverted $bit]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $depth < 12} {
      set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend found {*}[stops $next [expr {$inverted ^ [string match INV* $master]}] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc output_net {cell pin} {
  set pin [get_pins -quiet [get_full_name $cell]/$pin]
  if {$pin eq ""} { return "" }
  return [get_nets -quiet -of_objects $pin]
}

set chain_count [llength [get_ports scan_in*]]
if {$chain_count == 0} {
  puts "scan chains: no scan_in ports"
  exit 1
}
set failures 0
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [get_nets -of_objects [get_ports "scan_in\[$chain\]"]]
  set length 0
  set inverted 0
  set tiles {}
  set problem ""
  while {1} {
    set next [stops $net 0 0]
    if {[llength $next] != 1} {
      set problem "[llength $next] stops after $length flops: [lmap stop $next { list [lindex $stop 0] [get_full_name [lindex $stop 1]] }]"
      break
    }
    lassign [lindex $next 0] kind object step_inverted bit
    set inverted [expr {$inverted ^ $step_inverted}]
    if {$kind eq "port"} {
      if {[get_full_name $object] ne "scan_out\[$chain\]"} { set problem "ends at [get_full_name $object]" }
      break
    }
    if {$kind eq "tile"} {
      if {![dict exists $tile_chains $bit]} { set problem "tile chain $bit unknown"; break }
      lassign [dict get $tile_chains $bit] tile_length tile_inverted
      incr length $tile_length
      set inverted [expr {$inverted ^ $tile_inverted}]
      lappend tiles "[get_full_name $object]:$bit"
      set net [output_net $object "scan_out\[$bit\]"]
      continue
    }
    incr length
    if {$length > 100000} { set problem "loops"; break }
    set net [output_net $object QN]
    if {$net ne ""} {
      set inverted [expr {!$inverted}]
    } else {
      set net [output_net $object Q]
    }
    if {$net eq ""} { set problem "[get_full_name $object] drives nothing"; break }
  }
  if {$problem ne ""} {
    puts "FAIL scan chain $chain: $problem"
    incr failures
    continue
  }
  puts [format "scan chain %2d  %5d flops  %s  %s" $chain $length \
    [expr {$inverted ? "inverting" : "non-inverting"}] [join $tiles " "]]
  lappend lines "$chain $length $inverted"
}

set file [open $output w]
puts $file [join $lines "\n"]
close $file
exit [expr {$failures ? 1 : 0}]
