source flow/common/platform.tcl

# INPUTS
foreach name {SPEED_LEVEL SPEED_PERIODS SPEED_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "speed study: $name is not set"
    exit 1
  }
}
set level   $::env(SPEED_LEVEL)
set periods $::env(SPEED_PERIODS)
set reports $::env(SPEED_REPORTS)
file mkdir $reports

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "speed study: [expr {[info exists ::env($name)] ? $::env($name) : $name}] is missing"
    exit 1
  }
  return $::env($name)
}

# DESIGN
# The SPEF is read before the SDC, as sign-off reads them, so that the port budgets count from the built tree.
set ::env(SIGNOFF_MODE) func
switch $level {
  tile {
    foreach lib [corner_libs SS] { read_liberty $lib }
    read_db [input_file SPEED_DATABASE]
    read_spef [input_file SPEED_SPEF]
    set clock_tree_built 1
    read_sdc constraints/force_tile.sdc
    set_propagated_clock [all_clocks]
  }
  top {
    foreach lib [corner_libs SS] { read_liberty $lib }
    read_liberty $sram_lib
    read_liberty [input_file SPEED_TILE_LIB]
    read_db [input_file SPEED_DATABASE]
    read_spef [input_file SPEED_SPEF]
    set clock_tree_built 1
    read_sdc constraints/hambo_fpc.sdc
    set_propagated_clock [all_clocks]
  }
  flat {
    set ::env(FLAT_MODE) func
    set ::env(FLAT_CORNER) SS
    source scripts/flat_design.tcl
  }
  default {
    puts "speed study: unknown level $level"
    exit 1
  }
}

# UNITS
# Slack and arrivals come in the SDC's picoseconds, the path end's own figures in seconds.
proc ps {seconds} { expr {$seconds * 1e12} }

proc cell_name {pin} { get_full_name [get_cells -of_objects $pin] }
proc master_of {pin} { get_property [get_cells -of_objects $pin] ref_name }

# The SDC's cell and net derates, which every clock buffer and clock wire takes. They are lifted from the clock
# network alone to measure what they cost, and set back to these values.
set late_derate  1.05
set early_derate 0.95

proc set_clock_derates {early late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -clock -early $early $kind
    set_timing_derate -clock -late $late $kind
  }
}

# CONSTRAINTS AFTER A NEW CLOCK
# clk is created again at the SDC's own period. The reports must not change, or the uncertainty, a derate, the
# propagation or a port delay went with the old clock.
set srams [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
proc constraint_reports {} {
  global srams
  with_output_to_variable text {
    report_clock_properties
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
    report_checks -path_delay max -from [all_inputs] -group_path_count 3 -format full_clock_expanded -digits 3
    report_checks -path_delay max -to [all_outputs] -group_path_count 3 -format full_clock_expanded -digits 3
    if {[llength $srams]} {
      report_checks -path_delay max -from $srams -format full_clock_expanded -digits 3
      report_checks -path_delay max -to $srams -format full_clock_expanded -digits 3
    }
  }
  return $text
}

proc propagation {} {
  lmap clock [all_clocks] { list [get_name $clock] [get_property $clock period] [get_property $clock is_propagated] }
}

set sdc_period [format %g [get_property [get_clocks clk] period]]
set as_read [constraint_reports]
set clocks_as_read [propagation]
create_clock -name clk -period $sdc_period [get_ports clk]
set again [constraint_reports]
set check [open $reports/constraints.txt w]
puts $check "clocks as read: $clocks_as_read"
puts $check "clocks after create_clock: [propagation]"
if {$again eq $as_read} {
  puts $check "constraints kept: the reports at $sdc_period ps equal those of the SDC as read"
} else {
  # Put back what the SDC sets on clk, then compare once more.
  set_propagated_clock [get_clocks clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 10 [get_clocks clk]
  set again [constraint_reports]
  if {$again ne $as_read} {
    puts $check "FAIL constraints lost with the new clock, and setting the propagation and uncertainty again did not restore them"
    close $check
    puts "speed study: constraints lost with the new clock, see $reports/constraints.txt"
    exit 1
  }
  puts $check "constraints restored: propagation and uncertainty of clk set again from the SDC's values"
}
close $check
set handle [open $reports/constraints_as_read.rpt w]
puts $handle $as_read
close $handle

# PORT BUDGETS
# The SDC's own variables, read back in picoseconds.
set budgets [dict create]
switch $level {
  tile {
    dict set budgets spine_input $spine_input
    dict set budgets spine_output $spine_output
  }
  default {
    dict set budgets stream_input $stream_input
    dict set budgets stream_output $stream_output
    dict set budgets result_output $result_output
  }
}
dict set budgets scan [expr {0.4 * $sdc_period}]
set handle [open $reports/budgets.tsv w]
puts $handle "budget\tps"
dict for {name value} $budgets { puts $handle "$name\t$value" }
close $handle

# INSERTION DELAY
# Early and late arrival at the register clock pins of clk, and apart from them at the macros' clock pins. In the
# flat design the tile copies' registers are counted apart from the top's.
set arrivals [dict create]
proc add_arrival {kind pin} {
  global arrivals
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    puts "speed study: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  dict lappend arrivals $kind [list $early $late]
}

foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {![regexp {^(SDF|DFF)\w*_ASAP7_75t_} [master_of $pin]]} continue
  set kind [expr {$level eq "tile" ? "registers" : "top registers"}]
  if {[string match u_tile_* [get_full_name $pin]]} { set kind "tile registers" }
  add_arrival $kind $pin
}
foreach {master kind} {fakeram_256x128 "SRAM pins" force_tile "tile pins"} {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    add_arrival $kind [get_pins -of_objects $cell -filter "name == clk"]
  }
}
if {![dict size $arrivals]} {
  puts "speed study: clk reaches no register"
  exit 1
}
set nominal [dict create]
set_clock_derates 1.0 1.0
dict for {kind pairs} $arrivals {
  dict set nominal $kind {}
}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {![regexp {^(SDF|DFF)\w*_ASAP7_75t_} [master_of $pin]]} continue
  set kind [expr {$level eq "tile" ? "registers" : "top registers"}]
  if {[string match u_tile_* [get_full_name $pin]]} { set kind "tile registers" }
  dict lappend nominal $kind [get_property $pin arrival_max_rise]
}
foreach {master kind} {fakeram_256x128 "SRAM pins" force_tile "tile pins"} {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    dict lappend nominal $kind [get_property [get_pins -of_objects $cell -filter "name == clk"] arrival_max_rise]
  }
}
set_clock_derates $early_derate $late_derate

set handle [open $reports/clock.tsv w]
puts $handle "pins\tcount\tearly_min\tearly_mean\tearly_max\tlate_min\tlate_mean\tlate_max\tnominal_mean"
dict for {kind pairs} $arrivals {
  set row [list $kind [llength $pairs]]
  foreach index {0 1} {
    set values [lmap pair $pairs { lindex $pair $index }]
    lappend row [format %.1f [tcl::mathfunc::min {*}$values]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
      [format %.1f [tcl::mathfunc::max {*}$values]]
  }
  set values [dict get $nominal $kind]
  lappend row [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  puts $handle [join $row \t]
}
close $handle

# GROUPS
# A tile register belongs to the stage whose clock gate clocks it, so the delay lines count in the stage of each
# of their registers and the line buffer's readers in stages 16 and 20.
proc gate_group {end} {
  foreach pin [[$end target_clk_path] pins] {
    set name [get_full_name $pin]
    if {[regexp {gen_stage_gate\[(\d+)\]\.u_gate\.u_icg/GCLK$} $name -> stage]} { return "stage $stage" }
    if {[string match *u_source_gate.u_icg/GCLK $name]} { return "stage 1" }
    if {[regexp {u_(softening|scale)_gate\.u_icg/GCLK$} $name]} { return "configuration" }
    if {[string match *u_line_buffer.g_entry*.u_icg/GCLK $name]} { return "line buffer" }
  }
  return "valid and strobe"
}

proc tile_group {end} {
  set start [get_property $end startpoint]
  set stop  [get_property $end endpoint]
  if {[$start is_top_level_port]} {
    return [expr {[string match scan_in* [get_full_name $start]] ? "scan inputs" : "spine inputs"}]
  }
  if {[$stop is_top_level_port]} {
    return [expr {[string match scan_out* [get_full_name $stop]] ? "scan outputs" : "term outputs"}]
  }
  if {[string match ICG* [master_of $stop]]} { return "clock gates" }
  return [gate_group $end]
}

# Top registers by the module that holds them. In the flat design a path inside one tile copy takes the tile's
# groups, and a path across a tile's pins is the spine transport.
proc top_group {end} {
  set start [get_property $end startpoint]
  set stop  [get_property $end endpoint]
  set from  [get_full_name $start]
  set to    [get_full_name $stop]
  if {[$end is_path_delay]} {
    return [expr {$from in {rst_n ring_rst_n} ? "reset ports" : "crossings"}]
  }
  set clocks {}
  catch { lappend clocks [get_name [get_property $end startpoint_clock]] }
  catch { lappend clocks [get_name [$end target_clk]] }
  if {"ring_clk" in $clocks} { return "ring domain" }

  set from_tile [regexp {^(u_tile_[ns][0-3])/} $from -> from_copy]
  set to_tile   [regexp {^(u_tile_[ns][0-3])/} $to -> to_copy]
  if {$from_tile && $to_tile && $from_copy eq $to_copy} { return [tile_group $end] }
  if {($from_tile || $to_tile) && [regexp {(/SI|/scan_in\[\d+\])$} $to]} { return "tile scan" }
  if {$to_tile || (![$stop is_top_level_port] && [master_of $stop] eq "force_tile")} { return "tile inputs" }
  if {$from_tile || (![$start is_top_level_port] && [master_of $start] eq "force_tile")} { return "tile terms" }

  if {[$stop is_top_level_port]} {
    if {[string match res_* $to]} { return "result port" }
    if {$to in {src_ready tgt_ready}} { return "stream ports" }
    if {[string match scan_out* $to]} { return "scan ports" }
    return ""
  }
  if {[$start is_top_level_port]} {
    if {[regexp {^(src|tgt)_} $from]} { return "stream ports" }
    if {[string match scan_in* $from]} { return "scan ports" }
    return ""
  }
  if {[master_of $start] eq "fakeram_256x128"} { return "SRAM read" }
  if {[master_of $stop] eq "fakeram_256x128"} { return "SRAM write" }
  if {[string match ICG* [master_of $stop]]} { return "clock gates" }

  set register [cell_name $stop]
  foreach {pattern group} {
    {^g_column\[\d\]\.u_column\.sum}                              "column adder"
    {^u_reduction_tree\.}                                         "adder tree"
    {^u_accumulator_bank\.(result|res_data|res_valid)}            "result port"
    {^u_(accumulator_bank|flag_delay_line)\.}                     "accumulators"
    {^(g_column|u_source_buffer|u_target_buffer|u_pass_scheduler|u_source_transport|u_target_broadcast)}
                                                                  "feeder and broadcast"
    {^u_(config_crossing|status_crossing|ring_segment|reset_sync|ring_reset_sync)\.}
                                                                  "control"
  } {
    if {[regexp $pattern $register]} { return $group }
  }
  return ""
}

# PATH FIGURES
# Cell delay runs from the launch clock pin, clock to output included, and wire delay is every net arc.
proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate direction] eq "input" && [get_property $candidate is_clock]} { return $candidate }
  }
  return ""
}

proc path_figures {end} {
  set points [get_property $end points]
  set cell 0.0
  set wire 0.0
  set depth 0
  set kinds [dict create]
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set time [ps [$point arrival]]
    if {$previous ne ""} {
      lassign $previous last_pin last_time
      if {[$last_pin instance] eq [$pin instance] && ![$pin is_top_level_port]} {
        set cell [expr {$cell + $time - $last_time}]
        incr depth
        set master [get_property [$pin instance] ref_name]
        regexp {^([A-Z]+[0-9]*)x} $master -> master
        dict incr kinds $master
      } else {
        set wire [expr {$wire + $time - $last_time}]
      }
    }
    set previous [list $pin $time]
  }

  set start [get_property $end startpoint]
  set first_time [ps [[lindex $points 0] arrival]]
  set launch "-"
  set capture "-"
  set skew "-"
  set crpr [format %.1f [ps [$end crpr]]]
  set clock_pin [expr {[$start is_top_level_port] || [$end is_path_delay] ? "" : [clock_pin_of $start]}]
  if {$clock_pin ne ""} {
    set launch [get_property $clock_pin arrival_max_rise]
    set cell [expr {$cell + $first_time - $launch}]
  }
  set stop [get_property $end endpoint]
  if {![$end is_path_delay] && ![$stop is_top_level_port]} {
    set capture [ps [$end target_clk_delay]]
  }
  if {$launch ne "-" && $capture ne "-"} {
    set skew [format %.1f [expr {$capture - $launch}]]
  }
  foreach name {launch capture} {
    if {[set $name] ne "-"} { set $name [format %.1f [set $name]] }
  }
  set setup [format %.1f [ps [$end margin]]]
  # The two most frequent cells on the path show a ripple chain, such as full adders or AND gates in a row.
  set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 3]
  set cells [expr {[llength $common] ? [join [lmap {name count} $common { string cat $name : $count }] " "] : "-"}]
  list $depth [format %.1f $cell] [format %.1f $wire] $launch $capture $skew $crpr $setup $cells
}

# PERIODS
set table [open $reports/periods.tsv w]
puts $table "period\twns\ttns\tfailing\tendpoints"
set groups [open $reports/groups.tsv w]
puts $groups [join {period group clock bounded endpoints failing tns slack depth cell wire launch capture skew crpr
  setup cells derate startpoint endpoint} \t]

foreach period $periods {
  create_clock -name clk -period $period [get_ports clk]
  set folder $reports/$period
  file mkdir $folder

  with_output_to_variable clocks { report_clock_properties }
  set handle [open $folder/clocks.rpt w]
  puts $handle $clocks
  puts $handle "propagated: [propagation]"
  close $handle

  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set failing [sta::endpoint_violation_count max]
  set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "speed study: no setup path at $period ps"
    exit 1
  }
  puts $table [format "%s\t%.1f\t%.1f\t%d\t%d" $period $wns $tns $failing [llength $ends]]

  # Each path end falls into exactly one group, and the first in slack order is the group's worst.
  set worst [dict create]
  set counts [dict create]
  foreach end $ends {
    set group [expr {$level eq "tile" ? [tile_group $end] : [top_group $end]}]
    if {$group eq ""} {
      puts "speed study: no group for [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      exit 1
    }
    set slack [get_property $end slack]
    dict update counts $group entry {
      if {![info exists entry]} { set entry {0 0 0.0} }
      lassign $entry total failed negative
      incr total
      if {$slack < 0} {
        incr failed
        set negative [expr {$negative + $slack}]
      }
      set entry [list $total $failed $negative]
    }
    if {![dict exists $worst $group]} { dict set worst $group $end }
  }

  # A new path search frees the path ends of the one before, so every figure is taken before any report.
  set rows [dict create]
  foreach group [lsort -dictionary [dict keys $worst]] {
    set end [dict get $worst $group]
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set from [expr {[$start is_top_level_port] ? $start : [get_cells -of_objects $start]}]
    lassign [dict get $counts $group] total failed negative
    set capture_clock "-"
    catch { set capture_clock [get_name [$end target_clk]] }
    dict set rows $group [list $from $stop [get_property $end slack] [list $period $group $capture_clock \
      [$end is_path_delay] $total $failed [format %.1f $negative] [format %.1f [get_property $end slack]] \
      {*}[path_figures $end]] [list [get_full_name $start] [get_full_name $stop]]]
  }

  with_output_to_variable setup_report {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  set handle [open $folder/setup.rpt w]
  puts $handle $setup_report
  close $handle

  set handle [open $folder/groups.rpt w]
  dict for {group row} $rows {
    lassign $row from stop
    with_output_to_variable text {
      report_checks -path_delay max -from $from -to $stop -format full_clock_expanded -fields {fanout} -digits 1
    }
    puts $handle "=== $group"
    puts $handle $text
  }
  close $handle

  # CLOCK DERATES
  # The same paths with the clock network underated. The slack they gain is what the derates on the clock tree
  # take from them, after the common path's credit.
  set_clock_derates 1.0 1.0
  dict for {group row} $rows {
    lassign $row from stop slack
    set again [find_timing_paths -path_delay max -from $from -to $stop -group_path_count 1]
    if {![llength $again]} {
      puts "speed study: $group path lost without clock derates at $period ps"
      exit 1
    }
    dict set rows $group [linsert $row end [format %.1f [expr {[get_property [lindex $again 0] slack] - $slack}]]]
  }
  set_clock_derates $early_derate $late_derate
  if {abs([worst_slack -max] - $wns) > 0.01} {
    puts "speed study: the clock derates did not come back at $period ps"
    exit 1
  }
  dict for {group row} $rows {
    lassign $row from stop slack figures names derate
    puts $groups [join [concat $figures [list $derate] $names] \t]
  }

  puts [format "speed study %s %s ps: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, %d groups" $level $period \
    $wns $tns $failing [dict size $worst]]
}
close $table
close $groups
puts "speed study $level done"
