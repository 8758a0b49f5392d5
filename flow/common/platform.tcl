# KIT PATHS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $platform_dir/lib/NLDM/fakeram_256x128.lib

# CELL LIBRARIES BY CORNER
# LVT is the base flavour and SLVT may take up to 32% of the cells. The RVT buffers are read only because the
# constraints name BUFx4_ASAP7_75t_R as the port driver, and no RVT cell may be used.
proc corner_libs {corner} {
  global lib_dir
  set libs {}
  foreach flavour {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  return $libs
}

# CELLS KEPT OUT
# DFFHQx4 has no scan twin and the swap needs DFFHQN. Scan flops and clock gates come only from the scan step and
# the RTL's wrappers. The small xp and x1p cells are barred as in the kit's own flow, to ease pin access.
set dont_use_cells {
  *_ASAP7_75t_R
  DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  DFFASRHQN*_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  ICG*_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low  {TIELOx1_ASAP7_75t_L L}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
