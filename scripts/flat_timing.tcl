source scripts/flat_design.tcl

# SLACK
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures 0
set endpoints [llength [all_registers -edge_triggered -data_pins]]
if {$endpoints == 0} {
  puts "flat timing: no register endpoints in $mode at $corner"
  exit 1
}

# A register that no clock reaches would drop out of the slack silently.
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -clock $clock -edge_triggered]]
}
set registers [llength [all_registers -edge_triggered]]
puts "flat timing registers $mode $corner  $registers, $clocked on a clock"
if {$clocked < $registers} {
  incr failures
  puts "FAIL flat timing: [expr {$registers - $clocked}] registers without a clock in $mode at $corner"
}

foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "flat timing: no $check path in $mode at $corner"
    exit 1
  }
  set path [lindex $paths 0]
  set worst [get_property $path slack]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set failing [sta::endpoint_violation_count $delay]
  puts [format "FIGURE flat_%s_%s_%s_wns_ps %.1f" $check $mode $corner $worst]
  puts [format "FIGURE flat_%s_%s_%s_tns_ps %.1f" $check $mode $corner $total]
  puts [format "flat timing %-5s %-5s %-2s  WNS %9.1f ps  TNS %11.1f ps  %d failing endpoints" \
    $check $mode $corner $worst $total $failing]

  report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${mode}_${corner}_${check}.rpt
  if {$worst < 0} {
    incr failures
    puts [format "FAIL flat timing: %s %.1f ps in %s at %s, from %s to %s" $check $worst $mode $corner \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

exit [expr {$failures ? 1 : 0}]
