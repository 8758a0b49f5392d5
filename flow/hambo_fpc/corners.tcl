# STAGES AT TWO CORNERS
# From the clock tree on, the slow and fast libraries are loaded together, so that repair mends setup at SS and
# hold at FF in one session. The SRAM has a typical view only, which serves both corners under its own derate.
proc open_layout {database {tree_built 1}} {
  global sdc_file dont_use_cells sram_lib tile_lib_dir
  define_corners SS FF
  foreach corner {SS FF} role {slow fast} {
    foreach lib [concat [corner_libs $corner] [list $sram_lib $tile_lib_dir/force_tile_$role.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  flow_exceptions
  set_layout_rc
  set_dont_use $dont_use_cells
}

# FLOW EXCEPTIONS
# scan_en is held by case analysis in both sign-off modes and changes only between shift and capture, with the
# shift clock at 10 ns. The flow leaves it free for hold repair on the shift paths, but its 1 ns setup to the
# tiles' scan_en pins, 350 um from the port, is no requirement, and repair bent the clock tree to meet it.
# Setup from the port is therefore not timed in the flow.
proc flow_exceptions {} {
  set_false_path -setup -from [get_ports scan_en]
}

proc save_layout {database} {
  file mkdir [file dirname $database]
  write_db $database.odb
  write_def $database.def
}

# SUMMARY
# Slack at both corners, skew and insertion delay, into the stage's summary file.
proc report_stage {stage file} {
  with_output_to_variable summary {
    foreach corner {SS FF} {
      puts [format "%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
      report_clock_skew -scenes $corner -digits 1
      report_clock_latency -scenes $corner -digits 1
    }
    report_register_spread
    report_design_area
    check_slvt_share 1.0
  }
  puts $summary
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle "$stage\n$summary"
  close $handle
}

# The clock at the top's own registers alone, without the SRAM and tile pins that report_clock_skew counts in.
# The arrival is the latest over the loaded corners, that of SS.
proc report_register_spread {} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict lappend arrivals [get_full_name [lindex [get_property $pin clocks] 0]] [get_property $pin arrival_max_rise]
    }
  }
  dict for {clock list} $arrivals {
    set list [lsort -real $list]
    set mean [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
    puts [format "registers: %s %d clock pins at SS from %.1f to %.1f ps, mean %.1f, spread %.1f ps" $clock \
      [llength $list] [lindex $list 0] [lindex $list end] $mean [expr {[lindex $list end] - [lindex $list 0]}]]
  }
  foreach pin [get_pins */clk] {
    puts [format "macro clock pin %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
