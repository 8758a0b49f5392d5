# STAGES AT TWO CORNERS IN BOTH MODES
# From the clock tree on, repair sees the slow and the fast libraries and both sign-off modes in one session, so
# that setup at SS and hold at FF are mended together, in functional operation and in scan shift, where scan_en
# is timed. The scenes SS and FF time the functional mode, SS_shift and FF_shift the shift mode. A level adds
# its macros' views by corner_extra_libs, and a database is named by its path.
proc open_layout {database {tree_built 1}} {
  global dont_use_cells
  define_corners SS FF
  foreach corner {SS FF} role {slow fast} {
    foreach lib [concat [corner_libs $corner] [corner_extra_libs $role]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  set ::clock_tree_built $tree_built
  read_modes
  set_layout_rc
  set_dont_use $dont_use_cells
}

# Macro views by corner: the top reads the SRAM's and the tile's, the tile none.
proc corner_extra_libs {role} {
  global design_name sram_lib tile_lib_dir
  if {$design_name eq "force_tile"} { return {} }
  return [list $sram_lib $tile_lib_dir/force_tile_$role.lib]
}

# The constraints are read once for each mode, as sign-off reads them. Commands then act on the functional mode
# unless they name a scene.
proc read_modes {} {
  global sdc_file
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $sdc_file
  }
  unset ::env(SIGNOFF_MODE)
  if {![info exists ::shift_scenes]} {
    foreach corner {SS FF} role {slow fast} {
      define_scene ${corner}_shift -mode shift -liberty [concat [corner_libs $corner] [corner_extra_libs $role]]
    }
    set ::shift_scenes 1
  }
  set_mode func
}

proc save_layout {database} {
  file mkdir [file dirname $database]
  write_db $database.odb
  write_def $database.def
}

# HOLD REPAIR
# The kit's delay cells are barred with the other small cells and are freed for hold repair alone. One of them
# stands for two or three of the smallest buffers on a short scan or delay-line path.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {margin} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $hold_cells
}

# SUMMARY
# Slack at both corners in both modes, skew and insertion delay, into the stage's summary file.
proc report_stage {stage file} {
  with_output_to_variable summary {
    foreach scene {SS FF SS_shift FF_shift} {
      puts [format "%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    foreach corner {SS FF} {
      report_clock_skew -scenes $corner -digits 1
      report_clock_latency -scenes $corner -digits 1
    }
    report_register_spread
    report_hold_buffers
    report_design_area
    check_slvt_share 1.0
  }
  puts $summary
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle "$stage\n$summary"
  close $handle
}

# The clock at the level's own registers alone, without the macro pins that report_clock_skew counts in.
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
  foreach pin [get_pins -quiet */clk] {
    puts [format "macro clock pin %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

# Hold cells by the kind of pin that their chain ends at: a scan input, a flop's data input, or anything else.
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set counts [dict create SI 0 D 0 other 0]
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    incr cells
    set net [[$inst findITerm Y] getNet]
    set kind other
    while {$net ne "NULL"} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[string match hold* [$sink getName]]} {
          set next [[$sink findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] in {SI D}} {
          set kind [[$iterm getMTerm] getName]
        }
      }
      set net $next
    }
    dict incr counts $kind
  }
  puts [format "hold cells: %d, ending at scan inputs %d, data inputs %d, other pins %d" $cells \
    [dict get $counts SI] [dict get $counts D] [dict get $counts other]]
}

# EXTRACTION
# The routed wires reach the timer through a SPEF, read for every scene as sign-off reads it.
proc read_extracted {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# SLVT BACK TO LVT
# Repair picks SLVT where it meets a path's margin fastest, also where LVT would have met it. Each SLVT data cell
# is swapped to its LVT twin, from the largest slack down, and kept there if every path that the swap can slow
# (through its outputs and through the drivers of its inputs) keeps margin at SS in both modes. The twin has the
# same footprint and pins, so no wire changes. Clock cells are left alone, since the clock budget chose them.
proc return_to_lvt {margin} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(ICG|TAP|FILL|DECAP)} $master]} continue
    if {[string match clk* [$inst getName]] || [lvt_clock_cell $inst]} continue
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set slack [tcl::mathfunc::min {*}[lmap pin $outputs { lvt_pin_slack $pin }]]
    lappend candidates [list $slack $cell [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master] $master]
  }

  set returned 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry - cell twin master
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      if {$net ne ""} { lappend pins {*}[sta::net_driver_pins $net] }
    }
    replace_cell $cell $twin
    if {[tcl::mathfunc::min {*}[lmap pin $pins { lvt_pin_slack $pin }]] >= $margin} {
      incr returned
    } else {
      replace_cell $cell $master
    }
  }
  puts [format "threshold: %d of %d SLVT data cells back to LVT at a %.1f ps setup margin" $returned \
    [llength $candidates] $margin]
}

# The worst setup slack at the pin over the loaded scenes, which is that of SS.
proc lvt_pin_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : inf}]
}

proc lvt_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
