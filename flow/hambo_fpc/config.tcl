# INPUTS
set design_name  hambo_fpc
set top_dir      [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/hambo_fpc"}]
set tile_dir     [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/force_tile"}]
set results_dir  [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$top_dir/place"}]
set netlist      [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$top_dir/synth/hambo_fpc.v"}]
set sdc_file     constraints/hambo_fpc.sdc
set tile_lef     [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "$tile_dir/abstract/force_tile.lef"}]
set tile_lib     [expr {[info exists ::env(TILE_LIB)] ? $::env(TILE_LIB) : "$tile_dir/abstract/force_tile_slow.lib"}]
set tile_lib_dir [file dirname $tile_lib]
set route_dir    [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "$top_dir/route"}]
set final_dir    [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$top_dir/final"}]
set views_dir    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$top_dir/views"}]
set sram_master  fakeram_256x128
set tile_master  force_tile
# FLOORPLAN
# Die, zones and the tile's outline come from flow/common/floorplan.tcl, which the tile flow reads too.
set macro_halo     1.0     ;# row keep-out around SRAMs and tiles
set sram_halo_y    0.54    ;# rows stop here, beyond the end of the SRAM grid
set sram_grid_halo_y 0.27

# PINS
set pin_layer      M6
set pin_pitch      0.128   ;# every second M6 track
set pin_depth      0.512

# TAPS
set tap_distance   25.0    ;# tapcell step; the kit allows 30 um to a tap

# POWER GRID
set rail_width     0.018
set m5_width       0.216
set m5_pitch       5.4
set m8_width       1.0
set m8_pitch       8.0     ;# VDD to VDD over the tile rows
set m8_tile_edge   4.0     ;# first M8 strap from a tile's pin edge
set m8_spine_width 0.5
set m9_width       2.0
set m9_pitch       8.0     ;# VDD to VDD, two straps under every 16 um bump
set bump_pitch     40.0
set bump_size      16.0
set bump_offset    {0.0 0.0} ;# um from the die centre to a VDD bump, x and y
set cut_pitch_m5_m8 0.078  ;# V6 cut spacing of the kit's deck
set cut_pitch_m8_m9 0.114
set m5_m8_max_rows 6       ;# keeps the M6 pads of a stack under 1 um M8 within the deck's 0.64 um (M6.W.2)

# ROUTING
set min_signal_layer M2
set max_signal_layer M7
set max_supply_layer M9

# PLACEMENT
set port_buffer_cell BUFx4_ASAP7_75t_L
set place_density  0.55
set place_seed     7
set ring_zone_width 40.0   ;# um of the spine west part for the ring domain
set ring_zone_height 12.0  ;# um about the spine axis, clear of the first column's pins
set result_zone_width 8.0  ;# um of the east zone beside the result pins
set result_zone_margin 2.0 ;# um beyond the first and last result pin

# SCAN
set scan_chains    32      ;# through the tiles, the ring's chain comes on top
set scan_max_flops 3000
set scan_repeater_step 90.0   ;# um between repeaters on the scan port wires
set scan_repeater_cell BUFx8_ASAP7_75t_L

# CLOCK TREE
set trunk_cell     BUFx24_ASAP7_75t_SL
set tap_cell       BUFx16f_ASAP7_75t_SL
set feed_inset     3.0     ;# um from the west edge to the feed buffer
set zone_tap_share 0.5     ;# of the SRAM zone's width from the west edge, where its tap stands
set tile_driver_cell BUFx12f_ASAP7_75t_SL
set tile_driver_offset 4.0 ;# um east of the column's tap
set cts_buffers    {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size 24    ;# gates and registers under one leaf buffer
# Each gate cell with the load in fF that it drives with 45 ps of slew at SS (the kit's tables, 20 ps in).
set gate_cells     {{ICGx2_ASAP7_75t_SL 8.3} {ICGx3_ASAP7_75t_SL 12.2} {ICGx4_ASAP7_75t_SL 16.0} {ICGx5_ASAP7_75t_SL 19.2}}
# A copy's delay grows with its load, so the registers of a full copy come after those of a light copy of another
# gate beside them, and each zero-logic transfer from the light copy into the full one takes hold cells, as from
# the shadow words, whose registers are spread thin, into the broadcast word. A copy of at most 9 fF takes the
# smallest gate or the next, and the copies' delays spread less (run record "Hold cells at the tops").
set gate_load      9.0     ;# fF at most on one gate copy, pins and estimated wire
set gate_span      24.0    ;# um of half-perimeter at most over one copy's registers
set leaf_buffers   {{BUFx4_ASAP7_75t_L 12} {BUFx6f_ASAP7_75t_L 20} {BUFx8_ASAP7_75t_L 24}}  ;# about a gate copy's delay
set leaf_balance   12.0    ;# ps before the registers' mean from which a group of free registers gets one
set cts_max_skew   30      ;# ps, the tree builder's own limit below the trunk
set cts_max_slew   60      ;# ps at register clock pins, the kit's sign-off limit
set trunk_layers   M6-M7
set sram_clock_cell BUFx8_ASAP7_75t_SL
set sram_stub_cell BUFx4_ASAP7_75t_SL  ;# from the feed to an SRAM's clock buffer, delayed in the ECO stage
set sram_clock_lead 40     ;# ps that an SRAM is clocked before the aim, for the hold of its inputs
set tile_clock_slew 30     ;# ps, slew at the tile clock pins for the tile's tree delay
set tile_clock_step 10     ;# ps within which a tile pin counts as on time
set clock_delay_cell BUFx2_ASAP7_75t_L
set tap_balance    8       ;# ps that a tap's registers or a tile pair's may come before their aim
set sram_zone_lead 15      ;# ps that the SRAM zone's registers come before the aim, for the stream inputs' hold
set column_lead    15      ;# ps that a column's registers come before the aim, ahead of the tiles' terms
set pad_sizes      {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}  ;# for the last balance cell of a tap or tile pair
set sram_balance   5       ;# ps within which an SRAM counts as on its aim

# FILL
set decap_cells  {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# REPAIR
set setup_margin   10
set lvt_margin     30      ;# ps of setup that an SLVT cell's return to LVT keeps, the flat cluster's aim
set hold_margin    4       ;# ps; sign-off read the top's hold 1.3 ps under the flow's in release 1.1
set slvt_limit     0.32

# DERIVATIVE OUTLINE
# A derivative's top settings replace the numbers above.
if {[info exists ::env(FLOW_OUTLINE)]} {
  source flow/$::env(FLOW_OUTLINE)/hambo_fpc.tcl
}
