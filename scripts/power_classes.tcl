# Power of every leaf instance of one level as sign-off's power check computes it, the clock network traced from
# the clock ports, and the registers' clock pin share from a second pass.

# INPUTS
foreach name {POWER_FOLDER POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power classes: $name is not set"
    exit 1
  }
}
set folder $::env(POWER_FOLDER)

# The check's own scripts name their inputs by absolute paths in the build they ran in. The kit's files are read
# from there, and every file of the build from the one that holds the folder given, so that a copied sign-off
# folder reads its own.
set build [file dirname $folder]

proc script_settings {path names} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach name $names {
    if {![regexp "\nset ::so::$name (\[^\n\]+)\n" $text -> value]} {
      puts "power classes: $path does not set ::so::$name"
      exit 1
    }
    if {[regexp {^\[list (.*)\]$} $value -> items]} { set value $items } else { set value [lindex $value 0] }
    dict set settings $name $value
  }
  return $settings
}

proc in_build {path build here folder} {
  if {[string match "$here/*" $path]} { return $folder/[file tail $path] }
  if {[regexp {/build/(.+)$} $path -> rest]} { return $build/$rest }
  return $path
}

set power [script_settings $folder/power/power.tcl {here libs odb spef annotate}]
set export [script_settings $folder/layout/export.tcl {here lefs}]
set here [dict get $power here]
set libraries [lmap lib [dict get $power libs] { in_build $lib $build $here $folder/power }]
set lefs [lmap lef [dict get $export lefs] { in_build $lef $build [dict get $export here] $folder/layout }]

# The place-and-route tool reads no database of the schema that sign-off writes, so the layout is taken from the
# DEF that sign-off exported from that same database.
set layout $folder/layout/final.def
set parasitics $folder/parasitics/[file tail [dict get $power spef]]
set activity $folder/activity/[file tail [dict get $power annotate]]
foreach file [concat $libraries $lefs [list $layout $parasitics $activity $folder/power/ports.sdc]] {
  if {![file readable $file]} {
    puts "power classes: $file is missing"
    exit 1
  }
}
puts "power classes: [llength $libraries] libraries, [llength $lefs] LEFs, $layout, $parasitics, $activity"

# DESIGN
suppress_message STA 1212
foreach lib $libraries { read_liberty $lib }
foreach lef $lefs { read_lef $lef }
read_def $layout
read_spef $parasitics
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/power/ports.sdc

# ACTIVITY
# The workload's file calls the timer's internal setters, which this tool does not have. They are given here by
# its own command, which counts transitions per ns where the file gives them per second.
proc sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
namespace eval ::so {}
source $activity

# FIRST PASS
# Exactly the check's own figures, for the comparison with its table.
set scene [sta::cmd_scene]
set power_of [dict create]
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  dict set power_of $name [list $cell {*}[sta::instance_power $inst $scene]]
  if {![string match ICG* $cell] && [$inst liberty_cell] ne "NULL" && [get_pins -quiet $name/CLK] ne ""} {
    lappend registers $inst
  }
}
puts "power classes: [dict size $power_of] leaf instances, [llength $registers] registers"

# CLOCK NETWORK
# Down from the clock ports through buffers, inverters and the gates' clock inputs. A register, SRAM or tile pin
# ends a branch.
set block [ord::get_db_block]
set tree [dict create]
set ends 0
set nets {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} continue
  lappend nets [$bterm getNet]
}
if {$nets eq ""} {
  puts "power classes: no clk or ring_clk port"
  exit 1
}
while {$nets ne ""} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $tree $name]} continue
    set master [[$inst getMaster] getName]
    set libcell [sta::find_liberty_cell $master]
    set follow 0
    if {[string match ICG* $master]} {
      set follow [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    } elseif {$libcell ne "NULL" && ([$libcell is_buffer] || [$libcell is_inverter])} {
      set follow 1
    }
    if {!$follow} {
      incr ends
      continue
    }
    dict set tree $name $master
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend nets [$output getNet] }
    }
  }
}
puts "power classes: [dict size $tree] clock network cells, $ends clock pins at the ends"

# SECOND PASS
# Every register pin but CLK stops toggling and keeps its duty, so that a register's internal power is that of its
# clock pin alone. Any read of an activity after a change propagates them all again, so all are read first.
set quiet {}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq "CLK"} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_pin_of [dict create]
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  dict set clock_pin_of $name [lindex [sta::instance_power $inst $scene] 0]
}

# TABLE
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w\tclock_network"
dict for {name values} $power_of {
  set clock_pin [expr {[dict exists $clock_pin_of $name] ? [dict get $clock_pin_of $name] : ""}]
  set network [expr {[dict exists $tree $name] ? 1 : 0}]
  puts $table [join [list $name {*}$values $clock_pin $network] \t]
}
close $table
puts "power classes: table written"
