source flow/force_tile/config.tcl
source flow/common/setup.tcl
set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# NETLISTS
# One netlist holds every instance and the other leaves out fill, decaps and taps.
if {$view eq "netlist"} {
  read_corner_libraries SS
  read_db $final_dir/$design_name.odb
  write_verilog $handoff_dir/${design_name}_physical.v
  write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_master] $handoff_dir/$design_name.v
  exit
}

# CONSTRAINTS BY MODE
# Read as sign-off reads them, with the mode named and the tree built, and written out resolved.
set ::env(SIGNOFF_MODE) $view
read_corner_libraries SS
read_db $final_dir/$design_name.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_sdc $handoff_dir/${design_name}_$view.sdc
