source flow/common/platform.tcl

# TOOL HOOKS
# Steps that take the layout tool's own options, named by the make include.
source $::env(PNR_HOOKS)

# LIBRARIES
proc read_corner_libraries {corner {extra {}}} {
  foreach lib [concat [corner_libs $corner] $extra] {
    read_liberty $lib
  }
}

proc read_platform_lefs {{extra {}}} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $extra] {
    read_lef $lef
  }
}

# PARASITICS
# The kit's values for placement estimates. Clock wires are taken on M5, which the kit's script leaves at the
# default of 51 ohm/um where M5 has 19.
proc set_layout_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# STAGES
proc open_stage {stage {corner SS} {extra_libs {}}} {
  global results_dir sdc_file dont_use_cells
  read_corner_libraries $corner $extra_libs
  read_db $results_dir/$stage.odb
  read_sdc $sdc_file
  set_layout_rc
  set_dont_use $dont_use_cells
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
}
