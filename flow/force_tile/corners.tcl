# STAGES AT TWO CORNERS
# From the clock tree on, repair sees the slow and the fast libraries in one session, so that setup at SS and hold
# at FF are mended together. A database is named by its path, because these stages keep their own folders.
proc open_layout {database {tree_built 1}} {
  global sdc_file dont_use_cells
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  set_layout_rc
  set_dont_use $dont_use_cells
}

proc save_layout {database} {
  file mkdir [file dirname $database]
  write_db $database.odb
  write_def $database.def
}

# SUMMARY
# Slack at both corners, skew and insertion delay, written to the stage's summary file.
proc report_stage {stage file} {
  with_output_to_variable summary {
    foreach corner {SS FF} {
      puts [format "%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
      report_clock_skew -scenes $corner -digits 1
      report_clock_latency -scenes $corner -digits 1
    }
    report_design_area
  }
  puts $summary
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle "$stage\n$summary"
  close $handle
}

# EXTRACTION
# The routed wires reach the timer through a SPEF, read once for each corner as sign-off reads it.
proc read_extracted {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
