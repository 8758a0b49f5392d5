source flow/force_tile/config.tcl
source flow/common/setup.tcl
set view $::env(VIEW)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$tile_dir/abstract"}]
set layout [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "$final_dir/$design_name.odb"}]
file mkdir $views_dir

# ABSTRACT
# M1 to M5 are blocked whole over the tile, so the top routes across it only on M6 and M7.
if {$view eq "lef"} {
  read_db $layout
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  exit
}

# TIMING VIEW
# One corner a session, because with several loaded every view takes the slow clock to output. The constraints
# are read without the port driver, which the model would count into every arc, and in the shift mode, which
# leaves scan_en free, so that the model carries the scan arcs beside the functional ones. A model cannot hold a
# case analysis.
set corner_names {SS slow TT typical FF fast}
set role [dict get $corner_names $view]
read_corner_libraries $view
read_db $layout
set no_driving_cell 1
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built [expr {[info exists ::env(VIEWS_FROM)] ? 0 : 1}]
read_sdc $sdc_file
set_layout_rc

# A routed tile is timed on extracted wires and a placed one on estimates.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/${design_name}_$role.spef
  read_spef $views_dir/${design_name}_$role.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design_name}_$role -cell_name $design_name $views_dir/${design_name}_$role.lib

# INSERTION DELAY
# The top clocks the tile's pin early by this much, so the routed tile's figure is written beside its view.
if {$::clock_tree_built} {
  with_output_to_variable latency { report_clock_latency -digits 1 }
  set handle [open $views_dir/${design_name}_$role.latency w]
  puts $handle $latency
  close $handle
  puts $latency
}
