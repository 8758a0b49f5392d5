# CLOCK GATES BY LOAD
# Each clock gate's registers are split into groups by their estimated load and span, and every group gets a
# copy of the gate at its centre, the smallest that meets the slew at the clock pins. The copies drive their
# registers directly, so that two gates whose registers sit together share the tree above them. Every gate's
# clock pin takes 2.3 fF (five registers' worth) of the tree that never stops, so the groups are as large as the
# largest gate can drive.
# A copy takes the same enable and test enable, so the netlist's function is unchanged.

set clock_wire_cap 0.17   ;# fF/um, the kit's M2 to M5 estimate

proc sink_box {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  return [list $xs $ys $width $height]
}

# The pins' capacitance from the slow library, and the wire as a Steiner tree over the group's box.
proc sink_pin_cap {sink} {
  global sink_pin_caps
  set key [[[$sink getInst] getMaster] getName]/[[$sink getMTerm] getName]
  if {![info exists sink_pin_caps($key)]} {
    set port [lindex [get_lib_pins */$key] 0]
    set sink_pin_caps($key) [expr {$port eq "" ? 0.5 : [get_property $port capacitance]}]
  }
  return $sink_pin_caps($key)
}

proc group_load {sinks} {
  global clock_wire_cap
  lassign [sink_box $sinks] - - width height
  set pins 0.0
  foreach sink $sinks { set pins [expr {$pins + [sink_pin_cap $sink]}] }
  set wire [expr {($width + $height) / 2.0 + 0.7 * sqrt([llength $sinks] * $width * $height)}]
  return [expr {$pins + $wire * $clock_wire_cap}]
}

proc gate_sink_groups {sinks max_load max_span} {
  if {[llength $sinks] <= 1} { return [list $sinks] }
  lassign [sink_box $sinks] xs ys width height
  set load [group_load $sinks]
  if {$load <= $max_load && $width + $height <= $max_span} { return [list $sinks] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $sink]
  }
  set sorted [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]

  # The cut shares the registers out evenly over the groups that they need, so that the buffers carry like loads.
  set groups [expr {max(2, int(ceil($load / double($max_load))), int(ceil(($width + $height) / double($max_span))))}]
  set cut [expr {int(round([llength $sinks] * ($groups / 2) / double($groups)))}]
  set cut [expr {max(1, min([llength $sinks] - 1, $cut))}]
  return [concat [gate_sink_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_load $max_span] \
                 [gate_sink_groups [lrange $sorted $cut end] $max_load $max_span]]
}

# The mean place of a group of pins, in database units.
proc sinks_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
}

# The smallest cell of a list of {master max_load_fF} in rising order that takes the load. A group that no cell
# takes is a single register or a tight cluster that the cut cannot split further, and gets the largest.
proc master_for_load {load choices} {
  foreach entry $choices {
    if {[llength $entry] != 2 || ![string is double -strict [lindex $entry 1]]} {
      error "clock cells: '$entry' is not a master and its largest load"
    }
    lassign $entry master limit
    if {$load <= $limit} { return $master }
  }
  return [lindex $choices end 0]
}

# A leaf buffer at the group's centre takes the group off net and drives it from net's new branch.
proc hang_leaf_buffer {net group name leaf_buffers} {
  set block [ord::get_db_block]
  set master [master_for_load [group_load $group] $leaf_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}[sinks_centre $group]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${name}_wire]
  $leaf setSigType CLOCK
  foreach sink $group {
    $sink disconnect
    $sink connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  return $master
}

proc clone_clock_gates {max_load max_span gate_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }

  set copies 0
  set masters [dict create]
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] == 0} continue

    set index 0
    foreach group [gate_sink_groups $sinks $max_load $max_span] {
      set master [$db findMaster [master_for_load [group_load $group] $gate_cells]]
      if {$index == 0} {
        set copy $gate
        $gate swapMaster $master
      } else {
        set name [$gate getName]_copy$index
        set copy [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          $sink disconnect
          $sink connect $net
        }
        incr copies
      }
      $copy setLocation {*}[sinks_centre $group]
      $copy setPlacementStatus PLACED
      dict incr masters [$master getName]
      incr index
    }
  }
  puts "clock gates: [llength $gates] gates, $copies copies added, at most $max_load fF within $max_span um each:\
    [dict get $masters]"
}


# SINGLE-LOAD ROOTS
# The tree builder starts each tree with a buffer that drives only the next level. Where the net's own driver can
# take that load, the buffer is taken out and its loads join the net, which saves one level on every register.
proc drop_single_load_root {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { return 0 }
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} { return 0 }
  set output [[$root findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm A] disconnect
  odb::dbInst_destroy $root
  odb::dbNet_destroy $output
  return 1
}

# LEAF BUFFERS FOR FREE REGISTERS
# Each group of nearby registers that no gate drives gets a buffer, chosen to match a gate copy's delay, so that
# they sit one cell below the tree's leaves as gated registers do. Before the tree, every group gets one and the
# tree builder takes the buffers as sinks. Once the tree stands, a group gets one only if it comes more than
# balance before the registers' mean, where the builder brought a gate's clock pin and the free registers to the
# same time and so left the free ones a gate's delay early.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc behind_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

proc register_arrival {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

proc buffer_free_registers {clock max_load max_span leaf_buffers prefix {balance ""}} {
  set block [ord::get_db_block]
  set mean 0.0
  if {$balance ne ""} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
      if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] &&
          [get_full_name [lindex [get_property $pin clocks] 0]] eq $clock} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  }
  set nets {}
  foreach net [$block getNets] {
    set ports [lmap port [$net getBTerms] { $port getName }]
    if {[$net getSigType] ne "CLOCK" && $clock ni $ports} continue
    set registers [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {![llength $registers]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver ne "" && ![string match BUF* [$driver getName]]} continue
    if {[clock_port_of $net] ne $clock || [behind_gate $net]} continue
    lappend nets [list $net $registers]
  }

  set index 0
  set count 0
  foreach entry $nets {
    lassign $entry net registers
    foreach group [gate_sink_groups $registers $max_load $max_span] {
      if {$balance ne ""} {
        set early [lmap sink $group { register_arrival $sink }]
        if {[tcl::mathop::+ {*}$early] / double([llength $early]) >= $mean - $balance} continue
      }
      incr count [llength $group]
      hang_leaf_buffer $net $group ${prefix}_$index $leaf_buffers
      incr index
    }
  }
  puts [format "clock leaves: %d free registers of %s on %d buffers" $count $clock $index]
}
