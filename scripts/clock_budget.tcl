source scripts/flat_design.tcl

proc stop {message} {
  puts "clock budget: $message"
  exit 1
}

# ARRIVALS
# An arrival is the midpoint of the early and late arrival, as in the clock report, and the late one is kept
# for the targets at SS.
set arrivals [dict create]
proc arrival {pin} {
  global arrivals
  set name [get_full_name $pin]
  if {[dict exists $arrivals $name]} { return [dict get $arrivals $name] }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    stop "no arrival at $name"
  }
  set times [list [expr {($early + $late) / 2.0}] $late]
  dict set arrivals $name $times
  return $times
}

# CLOCK PATHS
# A path is the list of stages from the clock port to the net of a pin, each {kind cell master midpoint late}.
# Paths are kept by net, so every clock cell is walked and timed once.
set paths [dict create]

proc tile_of {name} {
  if {[regexp {^(u_tile_[^/]+)/} $name -> tile]} { return $tile }
  return ""
}

proc stage_kind {cell local master} {
  if {[string match ICG* $master]} { return gate }
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[$lib_cell is_inverter]} { stop "inverter [get_full_name $cell] ($master) on a clock path" }
  if {![$lib_cell is_buffer]} { stop "cannot classify [get_full_name $cell] ($master) on a clock path" }
  switch -regexp -- $local {
    {^clk_feed$}                    { return feed }
    {^clk_trunk_driver(_east)?$}    { return trunk }
    {^clk_(tap|tile_driver)_[0-9]+$} { return tap }
    {^clk_leaf_[0-9]+$}             { return tree }
    {^clk_(delay|tile_delay|sram_)} { return delay }
    {^clkbuf_}                      { return tree }
  }
  return delay
}

# The stages that each named top cell may hang on. The SRAM zone's tap hangs on the feed.
array set upstream {feed port trunk feed tap {trunk feed}}

proc path_to {pin source} {
  global paths upstream
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { stop "[get_full_name $pin] has no net" }
  set net_name [get_full_name $net]
  if {[dict exists $paths $net_name]} { return [dict get $paths $net_name] }

  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} { stop "net $net_name has [llength $drivers] drivers" }
  set driver [lindex $drivers 0]
  set driver_name [get_full_name $driver]

  if {[$driver is_top_level_port]} {
    if {$driver_name ne $source} { stop "[get_full_name $pin] is reached from port $driver_name, not $source" }
    set path {}
  } else {
    set cell [$driver instance]
    set cell_name [get_full_name $cell]
    set clock_inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $input]} { lappend clock_inputs $input }
    }
    if {[llength $clock_inputs] != 1} { stop "$cell_name has [llength $clock_inputs] clock inputs, not one" }
    set master [get_name [get_lib_cells -of_objects $cell]]
    set kind [stage_kind $cell [lindex [split $cell_name /] end] $master]
    set path [path_to [lindex $clock_inputs 0] $source]
    if {[info exists upstream($kind)]} {
      set before [expr {[llength $path] ? [lindex $path end 0] : "port"}]
      if {$before ni $upstream($kind)} {
        stop "$cell_name hangs on a $before stage, not on [join $upstream($kind) { or }]"
      }
    }
    lappend path [list $kind $cell_name $master {*}[arrival $driver]]
  }

  # A tile copy is entered through its clk pin alone.
  set tile [tile_of $net_name]
  if {$tile ne [tile_of $driver_name]} {
    if {[tile_of $driver_name] ne "" || $net_name ne "$tile/clk"} {
      stop "net $net_name is driven by $driver_name other than through a tile clk pin"
    }
    lappend path [list tile_pin $tile/clk - {*}[arrival [get_pins $tile/clk]]]
  }

  dict set paths $net_name $path
  return $path
}

# LEVELS
# A stage becomes a level by its kind and its depth below the port, the last tap, gate or tile pin. The first
# tree buffer inside a tile is its root.
proc levels {path} {
  set levels {}
  set anchor port
  set prefix ""
  set depth 0
  set gates 0
  set delays 0
  foreach stage $path {
    lassign $stage kind cell master middle late
    switch $kind {
      feed - trunk {
        set key $kind
      }
      tap {
        set key tap
        set anchor tap
        set depth 0
      }
      tree {
        incr depth
        if {$anchor eq "tile"} {
          set key [expr {$depth == 1 ? "tile root" : "tile tree [expr {$depth - 1}]"}]
        } else {
          set key "$prefix$anchor tree $depth"
        }
      }
      gate {
        incr gates
        set key [expr {$gates == 1 ? "${prefix}gate" : "${prefix}gate $gates"}]
        set anchor gate
        set depth 0
      }
      delay {
        incr delays
        set family unnamed
        regexp {^(clk_delay|clk_tile_delay|clk_sram)} [lindex [split $cell /] end] -> family
        set key "${prefix}delay $delays $master $family"
      }
      tile_pin {
        set key "tile pin"
        set anchor tile
        set prefix "tile "
        set depth 0
        set gates 0
        set delays 0
      }
    }
    lappend levels [list $key $middle $late]
  }
  return $levels
}

# Summary parts, by level name.
proc part {key} {
  switch -glob -- $key {
    feed               { return feed }
    trunk              { return trunk }
    tap                { return taps }
    "port tree *"      { return tap_trees }
    "tap tree *"       { return tap_trees }
    "gate tree *"      { return gate_trees }
    gate*              { return gates }
    delay*             { return delay }
    "tile pin"         { return wire_to_tile_pin }
    "tile root"        { return tile_root }
    "tile tree *"      { return tile_tree }
    "tile gate tree *" { return tile_gate_trees }
    "tile gate*"       { return tile_gates }
    "tile delay*"      { return tile_delay }
    "tile leaves"      { return tile_leaf_wires }
  }
  return leaf_wires
}

# TALLY
# Per level the register count, the sums of the midpoint and late arrival at its output and of the time spent in
# it, and the least and largest arrival.
proc tally {pins source leaf} {
  global level_cache
  array set stat {}
  array set parts {}
  array set tiles {}
  set drivers [dict create]
  set count 0
  set total 0.0
  set total_late 0.0
  set tree 0.0
  set tree_late 0.0
  foreach pin $pins {
    set net [get_full_name [$pin net]]
    if {![dict exists $level_cache $net]} { dict set level_cache $net [levels [path_to $pin $source]] }
    lassign [arrival $pin] middle late
    set path [dict get $level_cache $net]
    dict incr drivers [expr {[llength $path] ? [lindex $path end 0] : "port"}]
    lappend path [list $leaf $middle $late]
    incr count
    set total [expr {$total + $middle}]
    set total_late [expr {$total_late + $late}]

    set previous 0.0
    foreach level $path {
      lassign $level key level_middle level_late
      set spent [expr {$level_middle - $previous}]
      set previous $level_middle
      if {![info exists stat($key,count)]} {
        array set stat [list $key,count 0 $key,middle 0.0 $key,late 0.0 $key,spent 0.0 \
          $key,least $level_middle $key,largest $level_middle]
      }
      incr stat($key,count)
      set stat($key,middle) [expr {$stat($key,middle) + $level_middle}]
      set stat($key,late) [expr {$stat($key,late) + $level_late}]
      set stat($key,spent) [expr {$stat($key,spent) + $spent}]
      if {$level_middle < $stat($key,least)} { set stat($key,least) $level_middle }
      if {$level_middle > $stat($key,largest)} { set stat($key,largest) $level_middle }
      set name [part $key]
      if {![info exists parts($name)]} { set parts($name) 0.0 }
      set parts($name) [expr {$parts($name) + $spent}]
      if {$key eq "tile pin"} {
        set tile_middle $level_middle
        set tile_late $level_late
      }
    }

    if {[info exists tile_middle]} {
      set tree [expr {$tree + $middle - $tile_middle}]
      set tree_late [expr {$tree_late + $late - $tile_late}]
      set tile [tile_of [get_full_name $pin]]
      if {![info exists tiles($tile,count)]} { array set tiles [list $tile,count 0 $tile,pin 0.0 $tile,leaf 0.0] }
      incr tiles($tile,count)
      set tiles($tile,pin) [expr {$tiles($tile,pin) + $tile_middle}]
      set tiles($tile,leaf) [expr {$tiles($tile,leaf) + $middle}]
      unset tile_middle
    }
  }
  return [dict create count $count total $total total_late $total_late tree $tree tree_late $tree_late \
    stat [array get stat] parts [array get parts] tiles [array get tiles] drivers $drivers]
}

proc mean_of {result part} {
  set parts [dict get $result parts]
  if {![dict exists $parts $part]} { return 0.0 }
  expr {[dict get $parts $part] / [dict get $result count]}
}

# Levels in the order of the tree, from the port down to the pins.
proc ordered {stat_list} {
  array set stat $stat_list
  set order {feed trunk tap {port tree} {tap tree} gate {gate tree} delay {tile pin} {tile root} {tile tree}
    {tile gate} {tile gate tree} {tile delay}}
  set keys {}
  foreach name [array names stat *,count] {
    set key [string range $name 0 end-6]
    set kind $key
    set depth 0
    if {![regexp {^(delay|tile delay) ([0-9]+) } $key -> kind depth]} {
      regexp {^(.*) ([0-9]+)$} $key -> kind depth
    }
    set rank [lsearch -exact $order $kind]
    if {$rank < 0} { set rank [llength $order] }
    lappend keys [list [format "%02d %03d %s" $rank $depth $key] $key]
  }
  lmap entry [lsort -dictionary -index 0 $keys] { lindex $entry 1 }
}

proc print_levels {result title} {
  array set stat [dict get $result stat]
  puts "$title, arrival at the output of each level"
  puts [format "  %-44s %7s %8s %8s %8s %9s" level registers mean least largest "in level"]
  foreach key [ordered [dict get $result stat]] {
    set count $stat($key,count)
    puts [format "  %-44s %7d %8.1f %8.1f %8.1f %9.1f" $key $count [expr {$stat($key,middle) / $count}] \
      $stat($key,least) $stat($key,largest) [expr {$stat($key,spent) / $count}]]
  }
  set drivers [lsort -integer -decreasing -stride 2 -index 1 [dict get $result drivers]]
  puts "  driven by: [join [lmap {key count} $drivers { string cat $key " " $count }] {, }]"
}

# SINKS BY GROUP
# Registers are taken on either edge, so that one behind an inverter reaches the walk and fails there instead of
# dropping out.
set kit_flop {^(SDF|DFF)\w*_ASAP7_75t_}
proc kit_flops {clock} {
  global kit_flop skipped
  set flops [dict create top {} tile {}]
  set selection [expr {$clock eq "" ? {} : [list -clock $clock]}]
  foreach pin [all_registers {*}$selection -edge_triggered -clock_pins] {
    set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {![regexp $kit_flop $master]} {
      if {$clock ne "" && $master ne "fakeram_256x128"} { dict incr skipped "$clock $master" }
      continue
    }
    dict lappend flops [expr {[tile_of [get_full_name $pin]] eq "" ? "top" : "tile"}] $pin
  }
  return $flops
}

set skipped [dict create]
set clock_pins [kit_flops clk]
set sram_cells [get_cells -hierarchical * -filter "ref_name == fakeram_256x128"]
set sram_pins {}
if {[llength $sram_cells]} { set sram_pins [get_pins -of_objects $sram_cells -filter "name == clk"] }
dict set clock_pins sram $sram_pins
foreach group {top sram tile} {
  if {![llength [dict get $clock_pins $group]]} { stop "clk reaches no $group clock pin" }
}
set ring_flops [kit_flops ring_clk]

# A kit flop on neither clock has no walk to either port.
set clocked [dict create]
foreach pin [concat {*}[dict values $clock_pins] {*}[dict values $ring_flops]] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked {}
dict for {group pins} [kit_flops ""] {
  foreach pin $pins {
    if {![dict exists $clocked [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
  }
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins reached from neither clk nor ring_clk, first [lindex $unclocked 0]"
}

puts [format "clock budget: %s at %s, clk reaches %d top registers, %d SRAM clock pins and %d tile registers" \
  $mode $corner [llength [dict get $clock_pins top]] [llength [dict get $clock_pins sram]] \
  [llength [dict get $clock_pins tile]]]

# CLK BY GROUP
set level_cache [dict create]
set clk_source [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set titles {top "clk top registers" sram "clk SRAM clock pins" tile "clk tile registers"}
set leaves {top "register pins" sram "SRAM clock pins" tile "tile leaves"}
foreach group {top sram tile} {
  set result($group) [tally [dict get $clock_pins $group] $clk_source [dict get $leaves $group]]
  print_levels $result($group) [dict get $titles $group]
}

# Mean arrival per tile copy, at its pin and at its registers.
foreach {name value} [dict get $result(tile) tiles] {
  if {![string match *,count $name]} continue
  set tile [string range $name 0 end-6]
  set sums [dict get $result(tile) tiles]
  set tiles_found($tile) [list $value [dict get $sums $tile,pin] [dict get $sums $tile,leaf]]
}
puts "clk tile copies, mean arrival at the tile clk pin and at its registers"
foreach tile [lsort [array names tiles_found]] {
  lassign $tiles_found($tile) count pin leaf
  puts [format "  %-10s %6d registers  pin %6.1f  registers %6.1f  tree %6.1f ps" $tile $count \
    [expr {$pin / $count}] [expr {$leaf / $count}] [expr {($leaf - $pin) / $count}]]
}

# RING_CLK
set ring_pins [dict get $ring_flops top]
set ring_tiles [llength [dict get $ring_flops tile]]
if {![llength $ring_pins]} { stop "ring_clk reaches no top register" }
set ring_source [get_full_name [lindex [get_property [get_clocks ring_clk] sources] 0]]
set ring [tally $ring_pins $ring_source "register pins"]
array set ring_stat [dict get $ring stat]
set ring_levels [lmap key [ordered [dict get $ring stat]] {
  format "%s %.1f" $key [expr {$ring_stat($key,spent) / $ring_stat($key,count)}]
}]
set ring_arrivals [lmap pin $ring_pins { lindex [arrival $pin] 0 }]
puts [format "ring_clk %d registers (%d in tiles), insertion mean %.1f ps (late %.1f), %.1f to %.1f, in level: %s" \
  [dict get $ring count] $ring_tiles [expr {[dict get $ring total] / [dict get $ring count]}] \
  [expr {[dict get $ring total_late] / [dict get $ring count]}] \
  [tcl::mathfunc::min {*}$ring_arrivals] [tcl::mathfunc::max {*}$ring_arrivals] \
  [join $ring_levels ", "]]

if {[dict size $skipped]} {
  set left_out [lmap {name count} $skipped { string cat $name " " $count }]
  puts "clock budget: other clock pins left out: [join $left_out {, }]"
}

# SUMMARY
# Each group's mean insertion and its split, which adds up to it. The tile's split ends at its clk pin, and a
# second line splits the tile's own tree.
set split {
  feed feed trunk trunk taps taps tap_trees "tap trees" gates gates gate_trees "gate trees" delay "delay cells"
  leaf_wires "wires to pins" wire_to_tile_pin "wires to tile pins"
}
set tile_split {
  tile_root root tile_tree tree tile_gates gates tile_gate_trees "gate trees" tile_delay "delay cells"
  tile_leaf_wires "wires to leaves"
}
set group_names {top "top registers" sram "SRAM clock pins" tile "tile registers"}
foreach group {top sram tile} {
  set count [dict get $result($group) count]
  set mean($group) [expr {[dict get $result($group) total] / $count}]
  set late($group) [expr {[dict get $result($group) total_late] / $count}]
  set items {}
  foreach {part label} $split {
    if {$group ne "tile" && $part eq "wire_to_tile_pin"} continue
    lappend items [format "%s %.1f" $label [mean_of $result($group) $part]]
  }
  if {$group eq "tile"} {
    lappend items [format "tile pin to leaves %.1f" [expr {[dict get $result(tile) tree] / $count}]]
  }
  puts [format "summary clk %-15s %6d  insertion mean %6.1f ps (late %6.1f): %s" \
    [dict get $group_names $group] $count $mean($group) $late($group) [join $items ", "]]
}

set count [dict get $result(tile) count]
set tree [expr {[dict get $result(tile) tree] / $count}]
set tree_late [expr {[dict get $result(tile) tree_late] / $count}]
set items [lmap {part label} $tile_split { format "%s %.1f" $label [mean_of $result(tile) $part] }]
puts [format "summary clk %-15s %6d  pin to leaves mean %6.1f ps (late %6.1f): %s" "tile tree" $count \
  $tree $tree_late [join $items ", "]]

# The cluster counts the kit's flops of both levels, as the clock report does, and leaves the SRAMs out.
set flops [expr {[dict get $result(top) count] + $count}]
set cluster [expr {([dict get $result(top) total] + [dict get $result(tile) total]) / $flops}]
set cluster_late [expr {([dict get $result(top) total_late] + [dict get $result(tile) total_late]) / $flops}]
puts [format "summary clk %-15s %6d  insertion mean %6.1f ps (late %6.1f)" cluster $flops $cluster $cluster_late]

# TARGETS AT SS
# The plan's aims are read on the midpoint, as the release 1.3 figures that they follow were (333.1 ps for the
# top's registers), and the late figure is given beside. An aim does not set the exit code, a bound does.
set over_bound 0
if {$corner eq "SS"} {
  foreach {label value value_late limit} [list "tile tree, pin to registers" $tree $tree_late 120.0 \
                                               "cluster mean register arrival" $cluster $cluster_late 260.0] {
    puts [format "summary target %-30s mean %6.1f ps (late %6.1f), at most %.0f: %s" $label $value $value_late $limit \
      [expr {$value <= $limit ? "within" : "over"}]]
  }
  set tile_bound    [expr {[info exists ::env(BOUND_TILE_TREE)] ? $::env(BOUND_TILE_TREE) : 120.0}]
  set cluster_bound [expr {[info exists ::env(BOUND_CLUSTER_MEAN)] ? $::env(BOUND_CLUSTER_MEAN) : 270.0}]
  foreach {label value limit} [list "tile tree, pin to registers" $tree $tile_bound \
                                    "cluster mean register arrival" $cluster $cluster_bound] {
    if {$value > $limit} {
      puts [format "FAIL bound %-30s mean %6.1f ps, at most %.1f" $label $value $limit]
      set over_bound 1
    } else {
      puts [format "summary bound %-31s mean %6.1f ps, at most %.1f: ok" $label $value $limit]
    }
  }
}

foreach {figure value} [list top $mean(top) sram $mean(sram) tile $mean(tile) tile_tree $tree cluster $cluster] {
  puts [format "FIGURE clock_insertion_%s_mean_ps_%s %.1f" $figure $corner $value]
}
puts [format "FIGURE clock_insertion_tile_tree_late_ps_%s %.1f" $corner $tree_late]
puts [format "FIGURE clock_insertion_cluster_late_ps_%s %.1f" $corner $cluster_late]

exit $over_bound
