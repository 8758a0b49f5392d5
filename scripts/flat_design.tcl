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

set top_text [read [open $::env(FLAT_TOP_NETLIST)]]
set tiles [lsort [lmap {match name} [regexp -all -inline {\mforce_tile\s+(\S+)\s*\(} $top_text] { set name }]]
unset top_text
if {[llength $tiles] != 8} {
  puts "flat design: the top netlist has [llength $tiles] force_tile instances, not 8"
  exit 1
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
# The SDC reads the mode from the environment, and its port budgets follow the built tree's mean arrival.
set ::env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc constraints/hambo_fpc.sdc
set_propagated_clock [all_clocks]

puts [format "flat design: %s at %s, %d top cells, %d tile copies of %d cells" $mode $corner \
  [llength [get_cells *]] [llength $tiles] [llength [get_cells [lindex $tiles 0]/*]]]
