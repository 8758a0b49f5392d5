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
  set total [llength $sorted]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    lappend order [lmap entry [lrange $sorted $first $last] { lindex $entry 3 }]
  }
  return $order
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
  set total [llength $sorted]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    lappend order [lmap entry [lrange $sorted $first $last] { lindex $entry 3 }]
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
