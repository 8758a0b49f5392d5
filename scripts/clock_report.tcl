source scripts/flat_design.tcl

set failures 0
proc verdict {pass line} {
  global failures
  if {$pass} {
    puts "$line  ok"
  } else {
    puts "FAIL $line"
    incr failures
  }
}

# SKEW AND INSERTION
# A register's arrival is taken midway between its early and late arrival, so the OCV derates do not count as skew.
# Only the kit's flops count, so the SRAMs and the clock gates are left out.
# The limits are the release's bounds, 10 ps under the plan's 30 and 60 ps.
if {$corner eq "SS" && $mode eq "func"} {
  set tile_limit    [expr {[info exists ::env(SKEW_LIMIT_TILE)] ? $::env(SKEW_LIMIT_TILE) : 20.0}]
  set cluster_limit [expr {[info exists ::env(SKEW_LIMIT_CLUSTER)] ? $::env(SKEW_LIMIT_CLUSTER) : 50.0}]
  foreach clock {clk ring_clk} {
    set arrivals {}
    set sinks {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
      if {![regexp {^(SDF|DFF)\w*_ASAP7_75t_} $master]} continue
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        puts "clock report: no arrival at [get_full_name $pin]"
        exit 1
      }
      set group top
      regexp {^(u_tile_[^/]+)/} [get_full_name $pin] -> group
      set arrival [expr {($early + $late) / 2.0}]
      dict lappend arrivals $group $arrival
      lappend sinks [list $arrival [get_full_name $pin]]
    }
    if {![dict size $arrivals]} {
      puts "clock report: clock $clock reaches no register"
      exit 1
    }

    set all {}
    dict for {group values} $arrivals {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend all {*}$values
      set line [format "clock %-8s %-10s %6d registers  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps" \
        $clock $group [llength $values] $low $high $mean [expr {$high - $low}]]
      if {$clock eq "clk" && $group ne "top"} {
        verdict [expr {$high - $low <= $tile_limit}] "$line (at most $tile_limit)"
      } else {
        puts $line
      }
    }
    set low  [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set line [format "clock %-8s %-10s %6d registers  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
      $clock cluster [llength $all] $low $high [expr {$high - $low}]]
    set sinks [lsort -real -index 0 $sinks]
    foreach sink [concat [lrange $sinks 0 2] [lrange $sinks end-2 end]] {
      puts [format "  %6.1f ps  %s" {*}$sink]
    }
    if {$clock eq "clk"} {
      verdict [expr {$high - $low <= $cluster_limit}] "$line (at most $cluster_limit)"
      puts [format "FIGURE clock_skew_cluster_ps %.1f" [expr {$high - $low}]]
      puts [format "FIGURE clock_insertion_max_ps %.1f" $high]
    } else {
      puts $line
    }
  }
}

# CLOCK PATH SLEW
# The limit is read from the SDC text of either level, and the tighter one binds every clock pin of the flat design.
# A limit given by a variable or an expression cannot be read here, so it fails instead of being skipped.
set limit ""
foreach sdc {constraints/force_tile.sdc constraints/hambo_fpc.sdc} {
  set sdc_file [open $sdc]
  set sdc_text [read $sdc_file]
  close $sdc_file
  foreach line [split $sdc_text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\-clock_path} $line]} continue
    if {![regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s} $line -> value]} {
      puts "clock report: cannot read the limit in $sdc: $line"
      exit 1
    }
    if {$limit eq "" || $value < $limit} { set limit $value }
  }
}
if {$limit eq ""} {
  puts "clock path slew: neither SDC sets set_max_transition -clock_path, so no pin is held to a limit"
} else {
  set over 0
  set pins 0
  set worst 0.0
  set worst_pin ""
  # The ports of the tile copies are hierarchical pins, which carry no slew of their own.
  foreach pin [get_pins -hierarchical * -filter "is_hierarchical == false"] {
    if {![sta::is_clock $pin]} continue
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} { puts [format "  %s %.1f ps" [get_full_name $pin] $slew] }
    }
  }
  if {$pins == 0} {
    puts "clock report: no clock pin found in $mode at $corner"
    exit 1
  }
  verdict [expr {$over == 0}] [format "clock path slew %-5s %-2s  %d pins, worst %.1f ps at %s, %d over %s ps" \
    $mode $corner $pins $worst $worst_pin $over $limit]
}

exit [expr {$failures ? 1 : 0}]
