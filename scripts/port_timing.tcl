source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl

# The routed top (CHECK_SOURCE=layout) or its Liberty model in a one-cell wrapper (CHECK_SOURCE=model) is timed
# under the same port constraints, and the worst slack from or to each port group goes into CHECK_FIGURES.
set source $::env(CHECK_SOURCE)
set figures $::env(CHECK_FIGURES)
foreach file [concat $::env(CHECK_INPUTS) $sdc_file] {
  if {![file readable $file]} {
    puts "FAIL port timing: $file is missing"
    exit 1
  }
}

# EXCEPTIONS
# The model writer leaves out every exception with -to or -through points and warns of it. Both sessions leave out
# the same ones, so that the figures compare the model against the layout and not against constraints that no
# Liberty cell can hold. The hand-off notes list them for the integrator.
set left_out {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} [format {
    if {[lsearch -regexp $args {^-(to|through|rise_to|fall_to)$}] >= 0} {
      lappend ::left_out [list %1$s {*}$args]
      return
    }
    sdc_%1$s {*}$args
  } $command]
}

# DESIGN
# The port delays name the bare clock in both sessions. With the tree marked built, the SDC would take the
# reference pin of a register inside the layout, which the wrapper does not have. The SDC is read in the mode that
# the model was written in, the shift mode, which leaves scan_en free.
set ::clock_tree_built 0
set no_driving_cell 1
set ::env(SIGNOFF_MODE) shift
if {$source eq "layout"} {
  read_corner_libraries SS [list $sram_lib $tile_lib_dir/force_tile_slow.lib]
  read_db $::env(CHECK_DATABASE)
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_LIBERTY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_WRAPPER_TOP)

  # The SDC's derates act on the model's delay arcs as on any cell, as they will in the design that places it.
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
puts "port timing $source: [llength $left_out] exceptions left out"

# PORTS
# Each data port on its own, so that the comparison sees every bit. Clock ports are no data ports.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
}
set handle [open $figures w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue

  # WORST SLACK
  # Setup and hold from an input and to an output. A port with no timed path is written as unconstrained, which it
  # must then be in both sessions.
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst unconstrained
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "unconstrained" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne "unconstrained"} { set worst [format %.2f $worst] }
    puts $handle "$name $direction $check $worst"
    incr count
  }

  # An output whose net also feeds logic inside the layout, and the outputs that this logic reaches.
  if {$source eq "layout" && $direction eq "output"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {[llength $loads]} {
      foreach reached [get_fanout -from $loads -endpoints_only] {
        set reached_port [get_ports -quiet [get_full_name $reached]]
        if {[llength $reached_port]} { puts $handle "through $name [get_full_name $reached_port]" }
      }
    }
  }
}
close $handle
puts "port timing $source: $count figures written to $figures"
