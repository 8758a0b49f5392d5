source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
set view $::env(VIEW)
file mkdir $views_dir

# PARASITICS BY CORNER
# One corner a session. The tiles are read by their Liberty of the same corner.
if {$view in {SS FF TT}} {
  set role [dict get {SS slow TT typical FF fast} $view]
  read_corner_libraries $view [list $sram_lib $tile_lib_dir/force_tile_$role.lib]
  read_db $final_dir/$design_name.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/${design_name}_$role.spef
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  exit
}

# CONSTRAINTS BY MODE
# The SDC is read as sign-off reads it, with the mode named and the tree built, and written out resolved.
set ::env(SIGNOFF_MODE) $view
read_corner_libraries SS [list $sram_lib $tile_lib_dir/force_tile_slow.lib]
read_db $final_dir/$design_name.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_sdc $views_dir/${design_name}_$view.sdc
