# Hold cells of a routed layout by what their chain pads: a register fed straight from an input port, a stage of
# the delay lines, a scan input, a pin of a hardened block, or anything else. A hold cell is an instance whose
# name begins with hold.
read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc has_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

# CHAIN ENDS
# Forward to the first pin that is no hold cell, and back to the first driver that is none.
proc chain_sink {inst} {
  set net [output_net $inst]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        set next [output_net [$iterm getInst]]
      } else {
        return $iterm
      }
    }
    set net $next
  }
  return NULL
}

proc chain_source_net {inst} {
  set net [lindex [input_nets $inst] 0]
  while {$net ne "" && $net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_hold $driver]} { return $net }
    set net [lindex [input_nets $driver] 0]
  }
  return NULL
}

# An input port register takes the port through its input buffer alone.
proc from_input_port {net} {
  if {$net eq "NULL"} { return 0 }
  if {[has_input_port $net]} { return 1 }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match input* [$driver getName]]} { return 0 }
  foreach in [input_nets $driver] {
    if {[has_input_port $in]} { return 1 }
  }
  return 0
}

# COUNT
set counts [dict create input_port 0 delay_line 0 scan 0 block_pin 0 other 0]
set ports [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set sink [chain_sink $inst]
  set pin [expr {$sink eq "NULL" ? "" : [[$sink getMTerm] getName]}]
  set sink_name [expr {$sink eq "NULL" ? "" : [[$sink getInst] getName]}]
  if {$pin eq "SI"} {
    set class scan
  } elseif {[from_input_port [chain_source_net $inst]]} {
    set class input_port
    regexp {^([a-z_]+)} $sink_name -> register
    dict incr ports $register
  } elseif {[regexp {_delay\.} $sink_name]} {
    set class delay_line
  } elseif {$sink ne "NULL" && [[[$sink getInst] getMaster] isBlock]} {
    set class block_pin
  } else {
    set class other
  }
  dict incr counts $class
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "hold cells %s: %d, input port registers %d, delay lines %d, scan %d, block pins %d, other %d" \
  [file tail $::env(HOLD_DATABASE)] $total {*}[dict values $counts]]
dict for {register count} $ports {
  puts [format "  input port register %-24s %4d" $register $count]
}

# REGISTER TO REGISTER BY CLOCK BRANCH
# For a chain between two registers: whether the path holds logic, and the clock gate in front of each register
# (free where none is). Zero-logic paths between branches are padded for the skew between the branches alone.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|INV|HB)} $master] && [llength [input_nets $inst]] == 1}]
}

# The launching register and whether logic stands between it and the chain.
proc chain_launch {net} {
  set logic 0
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list NULL $logic] }
    if {[is_register $driver] || [[$driver getMaster] isBlock]} { return [list $driver $logic] }
    if {![passes_through $driver]} { set logic 1 }
    set net [lindex [input_nets $driver] 0]
  }
  return [list NULL $logic]
}

proc clock_branch {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { set clock [$inst findITerm clk] }
  if {$clock eq "NULL"} { return none }
  set net [$clock getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return free }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set next [$driver findITerm A]
    if {$next eq "NULL"} { return free }
    set net [$next getNet]
  }
  return free
}

set kinds [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set upstream [driver_of [lindex [input_nets $inst] 0]]
  if {$upstream ne "NULL" && [is_hold $upstream]} continue
  set sink [chain_sink $inst]
  if {$sink eq "NULL" || [[$sink getMTerm] getName] eq "SI"} continue
  set capture [$sink getInst]
  if {![is_register $capture]} continue
  lassign [chain_launch [chain_source_net $inst]] launch logic
  if {$launch eq "NULL" || [[$launch getMaster] isBlock]} continue
  set count 0
  for {set cell $inst} {$cell ne "NULL" && [is_hold $cell]} {} {
    incr count
    set next NULL
    foreach iterm [[output_net $cell] getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} { set next [$iterm getInst] }
    }
    set cell $next
  }
  set from [clock_branch $launch]
  set to [clock_branch $capture]
  set branch [expr {$from eq $to ? "same branch" : "[expr {$from eq "free" ? "free" : "gated"}] to [expr {$to eq "free" ? "free" : "gated"}]"}]
  set kind "[expr {$logic ? "logic" : "no logic"}], $branch"
  dict incr kinds $kind $count
  if {!$logic && $from ne $to} {
    dict incr gates "$from -> $to" $count
  }
}
puts "hold cells between registers by path kind:"
dict for {kind count} $kinds {
  puts [format "  %-32s %5d" $kind $count]
}
puts "zero-logic hold cells by launching and capturing clock gate, the 20 largest:"
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $gates] 0 39] {
  puts [format "  %-90s %5d" $pair $count]
}

# BY LAUNCH AND END
# Every chain by what launches it (a register, a tile or SRAM, or nothing, which is an input port) and the pin
# where it ends, and whether logic stands between.
set ends [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set sink [chain_sink $inst]
  if {$sink eq "NULL"} {
    set end "output port"
  } elseif {[[$sink getMTerm] getName] eq "SI"} {
    set end "scan input"
  } elseif {[[[$sink getInst] getMaster] isBlock]} {
    set end "[[[$sink getInst] getMaster] getName] pin"
  } elseif {[is_register [$sink getInst]]} {
    set end "register"
  } else {
    set end "logic"
  }
  lassign [chain_launch [chain_source_net $inst]] launch logic
  if {$launch eq "NULL"} {
    set from "input port"
  } elseif {[[$launch getMaster] isBlock]} {
    set from [[$launch getMaster] getName]
  } else {
    set from "register"
  }
  dict incr ends "$from to $end[expr {$logic ? ", logic" : ""}]"
}
puts "hold cells by launch and end:"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $ends] {
  puts [format "  %-48s %5d" $kind $count]
}

# LIMIT
# The count may not exceed the previous release's, which the make rule passes.
if {[info exists ::env(HOLD_LIMIT)]} {
  if {$total > $::env(HOLD_LIMIT)} {
    puts "FAIL hold cells $total, more than $::env(HOLD_LIMIT)"
    exit 1
  }
  puts "hold cells $total, at most $::env(HOLD_LIMIT)  ok"
}
