# SETTINGS
set side       $::env(NET_SIDE)   ;# flow: the layout tool on the flow's database; signoff: OpenROAD on sign-off's
set driver     [expr {[info exists ::env(NET_DRIVER)] ? $::env(NET_DRIVER) : "hold_drive16049"}]
set parasitics [expr {[info exists ::env(NET_PARASITICS)] ? $::env(NET_PARASITICS) : "estimate"}]
set signoff    [expr {[info exists ::env(NET_SIGNOFF)] ? $::env(NET_SIGNOFF) : "build/signoff_hambo_fpc"}]
set out_dir    [expr {[info exists ::env(NET_OUT)] ? $::env(NET_OUT) : "build/net_report"}]
file mkdir $out_dir

# DESIGN, LIBERTY AND CONSTRAINTS
# The flow's side reads both corners as the route stages do. Sign-off's side reads one corner, NET_CORNER, with the
# Liberty list of sign-off's own timing script for it.
if {$side eq "flow"} {
  source flow/hambo_fpc/config.tcl
  source flow/common/setup.tcl
  source flow/common/corners.tcl
  open_layout $final_dir/$design_name.odb
  set_propagated_clock [all_clocks]
  set scenes {SS FF}
} else {
  set corner $::env(NET_CORNER)
  suppress_message STA 1212
  set handle [open $signoff/timing/func/$corner/sta.tcl]
  set script [read $handle]
  close $handle
  regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs
  foreach lib $libs {
    read_liberty [string trim $lib \"]
  }
  read_db $signoff/layout/final.odb
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set ::clock_tree_built 1
  read_sdc constraints/hambo_fpc.sdc
  set_propagated_clock [all_clocks]
  set scenes default
}

# PARASITICS
# estimate: the placement estimate, which the flow's repairs time with. extract_only: the layout tool's extraction
# alone, as the ECO and view stages run it, which the timer never reads. extract: that extraction brought in by
# write_spef and read_spef. Anything else names a SPEF file.
set spef {}
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement -spef_file $out_dir/${driver}_estimate.spef
  set spef $out_dir/${driver}_estimate_SS.spef
} elseif {$parasitics eq "extract_only"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$parasitics eq "extract"} {
  set spef $out_dir/${driver}_extract.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  set spef $parasitics
  read_spef $spef
}

# A delay cell in the buffer's place recreates the net as hold repair left it, before the ECO stage's buffer.
# It goes in after the parasitics, because its pin does not meet the routed wire and extraction would stop.
if {[info exists ::env(NET_DRIVER_CELL)]} {
  replace_cell $driver $::env(NET_DRIVER_CELL)
}

# SPEF FIGURES
# The net's total capacitance, couplings counted as ground as the timer does, and the sum of its resistors.
proc spef_net {file net} {
  set handle [open $file]
  set key $net
  set found 0
  set section ""
  set total 0.0
  set res 0.0
  set farads 1000.0
  set ohms 1.0
  while {[gets $handle line] >= 0} {
    set first [lindex $line 0]
    if {$first eq "*C_UNIT"} { set farads [expr {[lindex $line 1] * [dict get {PF 1000.0 FF 1.0} [lindex $line 2]]}] }
    if {$first eq "*R_UNIT"} { set ohms [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $line 2]]}] }
    if {!$found} {
      if {[llength $line] == 2 && [lindex $line 1] eq $net} { set key $first }
      if {$first eq "*D_NET" && [lindex $line 1] eq $key} {
        set found 1
        set total [lindex $line 2]
      }
      continue
    }
    if {$first in {*CONN *CAP *RES}} {
      set section $first
    } elseif {$first eq "*END"} {
      break
    } elseif {[string is integer -strict $first] && $section eq "*RES"} {
      set res [expr {$res + [lindex $line end]}]
    }
  }
  close $handle
  return [list [expr {$total * $farads}] [expr {$res * $ohms}]]
}

# REPORT
set net [get_full_name [get_nets -of_objects [get_pins $driver/Y]]]
puts "net $net, driver $driver ([get_property [get_cells $driver] ref_name]), parasitics $parasitics"
foreach file $spef {
  lassign [spef_net $file $net] total res
  puts [format "spef %s: wire %.3f fF, resistors %.1f ohm" [file tail $file] $total $res]
}
foreach scene $scenes {
  puts "=== scene $scene"
  report_net -scene $scene -digits 3 $net
  report_dcalc -from $driver/A -to $driver/Y -scene $scene -max -digits 2
  foreach pin [concat [get_pins $driver/A] [get_pins -of_objects [get_nets $net]]] {
    report_slews -scenes $scene -digits 1 $pin
  }
  report_check_types -scenes $scene -max_slew -net $net -verbose -digits 1
  report_checks -path_delay min -through [get_pins $driver/Y] -scenes $scene -format end -digits 1
}
