source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl

# GRID ONLY
# The floorplan's rows are filled with decap cells, and every instance,
# tiles and SRAMs included, draws the tile's power density over its own
# area. The bumps are the only sources.
set power_density 3.6e-6   ;# W/um2
set supply_volts  0.7

read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz
read_db $results_dir/3_grid.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The netlist's cells are not placed yet and make way for the decaps.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { odb::dbInst_destroy $inst }
}

filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

set dbu [$block getDbUnitsPerMicron]
set total_power 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  set power [expr {$area * $power_density}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total_power [expr {$total_power + $power}]
}
puts [format "grid-only load %.1f mW over %d instances" [expr {$total_power * 1e3}] [llength [$block getInsts]]]

# BUMPS
set bumps [open $results_dir/bumps.csv]
set vdd_sources [open $results_dir/drop_vdd.vsrc w]
set vss_sources [open $results_dir/drop_vss.vsrc w]
foreach line [split [string trim [read $bumps]] "\n"] {
  lassign [split $line ,] net x y
  if {$net eq "VDD"} {
    puts $vdd_sources "$x, $y, $bump_size, $supply_volts"
  } else {
    puts $vss_sources "$x, $y, $bump_size, 0.0"
  }
}
close $bumps
close $vdd_sources
close $vss_sources

# ANALYSIS
analyze_power_grid -net VDD -vsrc $results_dir/drop_vdd.vsrc \
  -voltage_file $results_dir/drop_vdd.csv -enable_em -em_outfile $results_dir/drop_vdd_em.csv
analyze_power_grid -net VSS -vsrc $results_dir/drop_vss.vsrc \
  -voltage_file $results_dir/drop_vss.csv

# WORST DROP BY KIND
# The tiles' figure is that of the node where the analysis hangs each
# tile's current, so cells and SRAMs are listed apart from it.
foreach net {VDD VSS} reference [list $supply_volts 0.0] {
  set worst [dict create cells 0.0 srams 0.0 tiles 0.0]
  set voltages [open $results_dir/drop_[string tolower $net].csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] inst - - - - volts
    set master [[[$block findInst $inst] getMaster] getName]
    set kind [expr {$master eq $tile_master ? "tiles" : ($master eq $sram_master ? "srams" : "cells")}]
    set drop [expr {abs($volts - $reference) * 1e3}]
    if {$drop > [dict get $worst $kind]} { dict set worst $kind $drop }
  }
  close $voltages
  dict for {kind drop} $worst {
    puts [format "grid-only drop %s %-5s %6.2f mV %5.2f%%" $net $kind $drop [expr {$drop / $supply_volts / 10.0}]]
  }
}
