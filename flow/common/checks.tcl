# CONSTRAINTS
# The SDC is read again with its messages caught, so that a name that matches nothing stops the flow, as does an
# endpoint or clock pin that the constraints leave open.
proc check_constraints_complete {{unstitched 0}} {
  global sdc_file
  with_output_to_variable messages { read_sdc $sdc_file }
  set unmatched [regexp -all -line {not found} $messages]
  with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
  if {$unstitched} {
    set setup [join [lsearch -all -inline -not -glob [split $setup "\n"] {*/SI}] "\n"]
    if {[regexp -line {^\s*\S+$} $setup] == 0} {
      set setup ""
    }
  }
  if {$unmatched} {
    puts $messages
    error "checks: $unmatched names in $sdc_file match nothing"
  }
  if {[string trim $setup] ne ""} {
    puts $setup
    error "checks: the constraints leave paths open"
  }
  puts "checks: constraints complete"
}

# SUPPLIES AND MACROS
proc check_supplies_connected {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
      }
    }
  }
  if {$open} {
    error "checks: $open supply pins unconnected"
  }
  puts "checks: supplies connected"
}

proc check_macros_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "checks: macro [$inst getName] is not fixed inside the core"
    }
  }
}

# FLAVOURS
# SLVT may take at most the given share of the standard cells.
proc check_slvt_share {limit} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} continue
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  set share [expr {$cells ? double($slvt) / $cells : 0.0}]
  puts [format "checks: SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $share}]]
  if {$share > $limit} {
    error "checks: SLVT share over [expr {100.0 * $limit}]%"
  }
}
