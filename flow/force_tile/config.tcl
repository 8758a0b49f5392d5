# INPUTS
set design_name  force_tile
set tile_dir     [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/force_tile"}]
set results_dir  [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$tile_dir/place"}]
set netlist      [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "$tile_dir/synth/force_tile.v"}]
set sdc_file     constraints/force_tile.sdc

# FLOORPLAN
# The height comes from the top's floorplan (flow/common/floorplan.tcl), the width from the cells.
set utilization  0.58
set pin_edge_spare 2.0                   ;# um at least between the pin field and each corner

# PINS
# Every signal pin is on the south edge, on M5 at every second track (0.096 um), which fits the tile's width.
# Tiles in the south row are placed MX, so the same order serves both rows. Inputs come from the feeder in the
# west and terms go east to the tree.
set pin_layer    M5
set pin_steps    {0.096}                 ;# um from one pin to the next, taken in turn
set pin_width    0.024
set pin_length   0.288
set pin_order {
  scan_en scan_in rst_n
  src_load src_valid src_x src_y src_z src_mass
  tgt_valid tgt_x tgt_y tgt_z
  pass_start cfg_softening cfg_scale_acc cfg_scale_pot
  clk
  term_valid term_ax term_ay term_az term_pot
  scan_out
}

# TAPS
set tap_distance 25.0

# POWER GRID
set rail_width   0.018
set m5_width     0.216                   ;# the strap carries the tile's current between the top's via stacks, 8 um apart
set m5_spacing   0.072
set m5_pitch     5.4
set m5_offset    0.3

# PLACEMENT
set place_density 0.66
set place_seed    1
set min_layer     M2
set max_layer     M5
set slvt_limit    0.32

# SCAN
set scan_chains   4
set scan_max_flops 3000

# CLOCK TREE AND REPAIR
set route_dir    [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "$tile_dir/route"}]
set cts_max_skew 25.0                    ;# ps, 5 under the 30 ps plan, kept for routing
set cts_max_slew 50.0                    ;# ps at SS, so that the clock pins stay under 60 ps at TT
set cts_buffers  {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root     BUFx16f_ASAP7_75t_SL
set cts_cluster_size 24                ;# gates and registers under one leaf buffer
# Each gate cell with the load in fF that it drives with 45 ps of slew at SS (the kit's tables, 20 ps in).
set gate_cells   {{ICGx2_ASAP7_75t_SL 8.3} {ICGx3_ASAP7_75t_SL 12.2} {ICGx4_ASAP7_75t_SL 16.0} {ICGx5_ASAP7_75t_SL 19.2}}
set gate_load    18.0                  ;# fF at most on one gate copy, pins and estimated wire
set gate_span    30.0                  ;# um of half-perimeter at most over one copy's registers
set leaf_buffers {{BUFx4_ASAP7_75t_L 12} {BUFx6f_ASAP7_75t_L 20} {BUFx8_ASAP7_75t_L 24}}
set leaf_balance 12.0                   ;# ps before the registers' mean from which a free group gets a leaf buffer
set setup_margin 30.0                   ;# ps, the flat cluster's aim, which times the tile's own paths as the tile alone does
set hold_margin  12.0                    ;# ps; sign-off read 1.7 ps less than the flow

# ROUTING
set route_adjustment 0.15                ;# share of each layer's tracks held back in global route
set route_iterations 64

# FINISH
set final_dir    [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$tile_dir/final"}]
# Fill comes in both flavours, because a gap takes the implant of the cells beside it.
set decap_cells  {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# DERIVATIVE OUTLINE
# A derivative's tile settings replace the numbers above.
if {[info exists ::env(FLOW_OUTLINE)]} {
  source flow/$::env(FLOW_OUTLINE)/force_tile.tcl
}
