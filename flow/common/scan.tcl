# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and flavour. The kit's swap needs equal pins, so the flop is
# rebuilt under its own name, at its own place, with its pins joined as before. SE goes to the scan enable.
proc scan_swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan: no net $scan_enable"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    incr swapped
  }
  return $swapped
}

# CHAIN ORDER
# Flops are taken in horizontal bands, each band swept west to east and the next east to west, and the sweep is
# cut into chains of equal length, so that every chain covers a compact region.
proc scan_order_by_location {flops chains band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {int($band_height * $dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$flop getName] $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [scan_cut_chains $sorted $chains]
}

# Flops are taken by clock gate, so that a scan path mostly joins two flops of one gated branch of the tree, whose
# common clock path leaves little skew for hold repair to pad. Each gate's flops are swept as above, the gates are
# taken in the order in which the sweep first meets them, and the whole is cut into chains of equal length.
proc scan_order_by_clock_gate {flops chains band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {int($band_height * $dbu)}]
  set groups [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    set clock [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $clock [list $row $along [$flop getName] $flop]
  }
  set keyed {}
  dict for {clock members} $groups {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members]]]
    lassign [lindex $sorted 0] row along
    lappend keyed [list $row $along $clock $sorted]
  }
  set sorted {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend sorted {*}[lindex $group 3]
  }
  return [scan_cut_chains $sorted $chains]
}

# The sweep is cut into chains of equal length. Each entry holds the flop last.
proc scan_cut_chains {sorted chains} {
  set total [llength $sorted]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    lappend order [lmap entry [lrange $sorted $first $last] { lindex $entry end }]
  }
  return $order
}

# STITCHING
# The chain starts on the net of head (a port or an output pin) and its last QN drives tail, a port or an input
# pin. Whatever drove tail before is dropped, such as the tie cell that holds a scan output low in the RTL.
proc scan_stitch_chain {head flops tail} {
  set block [ord::get_db_block]
  set net [scan_net_of $head]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $output connect $net
    }
  }
  scan_drive_tail $tail $net
}

proc scan_net_of {terminal} {
  set block [ord::get_db_block]
  set port [$block findBTerm $terminal]
  if {$port ne "NULL"} {
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $terminal]
      $port connect $net
    }
    return $net
  }
  set pin [$block findITerm $terminal]
  if {$pin eq "NULL"} {
    error "scan: no port or pin $terminal"
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {/ _} $terminal]]
    $pin connect $net
  }
  return $net
}

proc scan_drive_tail {tail net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $tail]
  if {$port ne "NULL"} {
    set old [$port getNet]
    $port disconnect
    $port connect $net
  } else {
    set pin [$block findITerm $tail]
    if {$pin eq "NULL"} {
      error "scan: no port or pin $tail"
    }
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
  }
  if {$old ne "NULL" && $old ne $net} {
    scan_drop_dead_driver $old
  }
}

# The old driver of a scan output (a tie cell, perhaps behind a buffer) is removed with every cell and net that
# then drives nothing.
proc scan_drop_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    if {[$input getSigType] eq "SIGNAL"} {
      scan_drop_dead_driver $input
    }
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# ORDER BY CLOCK ARRIVAL
# Once the clock tree stands, the flops of a chain segment are taken again by the arrival of their clock at SS,
# the latest leaf first and the flops of one leaf in their old order. Each scan path then runs into a flop that is
# clocked no later than the one that launches it, so its hold slack is about the flop's own clock to output and
# needs no padding. The segment keeps its head and tail and its flops.
proc scan_is_buffer {inst} {
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match scan_repeater* [$inst getName]]}]
}

# What a net reaches through plain buffers and through pairs of inverters, which repair may put on a scan path:
# scan inputs of flops, and the segment's tail (a port, or the first of the long wire's repeaters), each only where
# it sees the net's own polarity. The buffers and inverters passed are gathered in the named list.
proc scan_reach {net buffers_name {inverted 0}} {
  upvar $buffers_name buffers
  set reached {}
  if {!$inverted} {
    foreach port [$net getBTerms] { lappend reached [list tail $port] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      if {!$inverted} { lappend reached [list flop $inst] }
    } elseif {[string match scan_repeater* [$inst getName]]} {
      if {!$inverted} { lappend reached [list tail $iterm] }
    } elseif {[scan_is_buffer $inst]} {
      lappend buffers $inst
      lappend reached {*}[scan_reach [[$inst findITerm Y] getNet] buffers $inverted]
    } elseif {[string match INV* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend reached {*}[scan_reach [[$inst findITerm Y] getNet] buffers [expr {!$inverted}]]
    }
  }
  return $reached
}

proc scan_segment_from {net buffers_name} {
  upvar $buffers_name buffers
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match scan_repeater* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  set head $net
  set flops {}
  set tail {}
  while {1} {
    set reached [scan_reach $net buffers]
    set next [lsearch -all -inline -index 0 $reached flop]
    if {![llength $next]} {
      set tail [lmap entry [lsearch -all -inline -index 0 $reached tail] { lindex $entry 1 }]
      break
    }
    if {[llength $next] > 1} {
      error "scan: [$net getName] reaches [llength $next] scan inputs"
    }
    set flop [lindex $next 0 1]
    if {$flop in $flops} {
      error "scan: the segment from [$head getName] loops at [$flop getName]"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $tail] != 1} {
    error "scan: the segment from [$head getName] ends in [llength $tail] tails"
  }
  return [list $head $flops [lindex $tail 0]]
}

proc scan_clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# The clock cells from the root down to a flop's clock pin.
proc scan_clock_path {flop} {
  global scan_clock_paths
  set net [[$flop findITerm CLK] getNet]
  set leaf [$net getName]
  if {[info exists scan_clock_paths($leaf)]} { return $scan_clock_paths($leaf) }
  set path {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set path [linsert $path 0 [$driver getName]]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set scan_clock_paths($leaf) $path
  return $path
}

# Entries {path index flop} are ordered branch by branch down the clock tree, the branch with the latest flop
# first at every level, and in their old order within a leaf.
proc scan_branch_order {entries depth arrivals} {
  set branches [dict create]
  foreach entry $entries {
    dict lappend branches [lindex $entry 0 $depth] $entry
  }
  if {[dict size $branches] == 1 && [dict keys $branches] eq ""} {
    return [lmap entry [lsort -integer -index 1 $entries] { lindex $entry 2 }]
  }
  set keyed {}
  dict for {branch members} $branches {
    set latest [tcl::mathfunc::max {*}[lmap entry $members { dict get $arrivals [[lindex $entry 2] getName] }]]
    lappend keyed [list $latest [lindex $members 0 1] $branch $members]
  }
  set order {}
  foreach branch [lsort -real -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
    if {[lindex $branch 2] eq ""} {
      lappend order {*}[lmap entry [lsort -integer -index 1 [lindex $branch 3]] { lindex $entry 2 }]
    } else {
      lappend order {*}[scan_branch_order [lindex $branch 3] [expr {$depth + 1}] $arrivals]
    }
  }
  return $order
}

proc scan_reorder_by_branch {head flops tail arrivals} {
  set block [ord::get_db_block]
  set entries {}
  set index 0
  foreach flop $flops {
    lappend entries [list [scan_clock_path $flop] $index $flop]
    incr index
  }
  set order [scan_branch_order $entries 0 $arrivals]

  # Each scan input and the tail are joined straight to the output before them, past any buffer that repair
  # had put on the old scan path. The repeated wires at both ends keep their dont_touch.
  set head_kept [$head isDoNotTouch]
  set tail_kept [[$tail getNet] isDoNotTouch]
  $head setDoNotTouch 0
  [$tail getNet] setDoNotTouch 0
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
    [$flop findITerm SI] disconnect
  }
  set net $head
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $output connect $net
    }
  }
  set repeater [expr {[string match *dbITerm* $tail] ? [$tail getInst] : ""}]
  if {$repeater ne ""} {
    set repeater_kept [$repeater isDoNotTouch]
    $repeater setDoNotTouch 0
  }
  $tail disconnect
  $tail connect $net
  if {$repeater ne ""} { $repeater setDoNotTouch $repeater_kept }
  $head setDoNotTouch $head_kept
  $net setDoNotTouch $tail_kept

  # The old last flop's output may now drive nothing.
  set old_net [[[lindex $flops end] findITerm QN] getNet]
  if {$old_net ne $net && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    [[lindex $flops end] findITerm QN] disconnect
    odb::dbNet_destroy $old_net
  }
  return $order
}

# Buffers that drive nothing once the scan paths are joined afresh are taken out, with their output nets.
proc scan_drop_idle_buffers {buffers} {
  set dropped 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst [lsort -unique $buffers] {
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        set loads [expr {[llength [$output getBTerms]] + [llength [$output getITerms]] - 1}]
      }
      if {$loads > 0} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr dropped
      set changed 1
    }
    set buffers $kept
  }
  return $dropped
}
