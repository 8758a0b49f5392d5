source flow/common/platform.tcl

# INPUTS
foreach name {SLVT_LAYOUT SLVT_MASTERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "slvt masters: $name is not set"
    exit 1
  }
}
set layout $::env(SLVT_LAYOUT)
if {![file readable $layout]} {
  puts "slvt masters: $layout is missing"
  exit 1
}

# DESIGN
# Names are taken from the timer rather than the database, which escapes the brackets of bus bits.
foreach lib [corner_libs SS] { read_liberty $lib }
switch -- [file extension $layout] {
  .odb {
    read_db $layout
  }
  .def {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_def $layout
  }
  .v {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_verilog $layout
    link_design force_tile
  }
  default {
    puts "slvt masters: cannot read $layout"
    exit 1
  }
}

# MASTERS BY INSTANCE
set cells 0
set slvt 0
set file [open $::env(SLVT_MASTERS) w]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  puts $file "[get_full_name $cell]\t$master"
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
close $file
if {$cells == 0} {
  puts "slvt masters: no cell in $layout"
  exit 1
}
puts "slvt masters: $layout, $cells cells, $slvt SLVT"
