source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# ABSTRACT
if {$view eq "lef"} {
  read_db $final_dir/$design_name.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
  exit
}

# NETLISTS
if {$view eq "netlist"} {
  read_corner_libraries SS [list $sram_lib $tile_lib_dir/force_tile_slow.lib]
  read_db $final_dir/$design_name.odb
  write_verilog $handoff_dir/${design_name}_physical.v
  write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_master] $handoff_dir/$design_name.v
  exit
}

# TIMING VIEW
# One corner a session, because with several loaded every view takes the slow clock to output. The port driver is
# left out, since the model would count it into every arc. The SDC's SRAM derate stays in force, because the SRAM
# has a typical view only and serves the SS and FF models as well. The shift mode leaves scan_en free, so that the
# model carries the scan arcs beside the functional ones.
set role [dict get {SS slow TT typical FF fast} $view]
read_corner_libraries $view [list $sram_lib $tile_lib_dir/force_tile_$role.lib]
read_db $final_dir/$design_name.odb
set no_driving_cell 1
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Extracted wires reach the timer only once they are read back from SPEF.
set spef $::env(HANDOFF_WORK)/${design_name}_$role.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_timing_model -library_name ${design_name}_$role -cell_name $design_name $handoff_dir/${design_name}_$role.lib
