source flow/common/platform.tcl

# INPUTS
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat design: $name is not set"
    exit 1
  }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF)] {
  if {![file readable $file]} {
    puts "flat design: $file is missing"
    exit 1
  }
}

# LIBRARIES
# The SRAM has a typical view only, which the SDC derates by 10%.
foreach lib [corner_libs $corner] { read_liberty $lib }
read_liberty $sram_lib

# NETLISTS
# Every tile copy takes the one routed tile netlist.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hambo_fpc

set top_file [open $::env(FLAT_TOP_NETLIST)]
set tiles [lsort [lmap {match name} [regexp -all -inline {\mforce_tile\s+(\S+)\s*\(} [read $top_file]] { set name }]]
close $top_file
if {[llength $tiles] != 8} {
  puts "flat design: the top netlist has [llength $tiles] force_tile instances, not 8"
  exit 1
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Unused ports and unloaded outputs have no parasitics. Any other unannotated driver means a SPEF that does not
# belong to its netlist, which would time those nets without wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} {
    puts "flat design: unannotated driver $name not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    incr unannotated
    if {$unannotated <= 5} { puts "  no parasitics on the net of $name" }
  }
}
if {$unannotated > 0} {
  puts "flat design: $unannotated loaded nets have no parasitics"
  exit 1
}

# CONSTRAINTS
# The SDC reads the mode from the environment, and its port budgets follow the built tree's mean arrival.
set ::env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc constraints/hambo_fpc.sdc
set_propagated_clock [all_clocks]

puts [format "flat design: %s at %s, %d top cells, %d tile copies of %d cells" $mode $corner \
  [llength [get_cells *]] [llength $tiles] [llength [get_cells [lindex $tiles 0]/*]]]
