# SETTINGS FROM MAKE
set top       $::env(SYNTH_TOP)
set files     $::env(SYNTH_FILES)
set sdc       $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT)
set blackbox  [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set extra_libs [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]

source flow/common/platform.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# Macro views come last, because the first library sets the units.
foreach lib [concat [corner_libs SS] $extra_libs] {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# REGISTERS
# Registers keep their names and are neither joined nor dropped when constant, so that the register-by-register
# checks of sign-off can follow them. Flops keep the polarity of the RTL for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options {}
foreach module $blackbox {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

# FLAVOUR SHARE
# SLVT may take at most 32% of the cells of each level.
set counts {}
set file [open $out_dir/cells.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(\w+)$} $line -> count flavour]} {
    dict incr counts $flavour $count
  }
}
close $file
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set report [open $out_dir/flavours.rpt w]
puts $report "cells $total"
dict for {flavour count} $counts {
  puts $report "$flavour $count [format %.1f [expr {100.0 * $count / $total}]]%"
}
close $report
puts "flavours: SLVT [format %.1f [expr {100.0 * $slvt / $total}]]% of $total cells"
