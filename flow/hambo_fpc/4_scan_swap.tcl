source flow/hambo_fpc/config.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
open_stage 3_grid SS [list $sram_lib $tile_lib]

# SCAN FLOPS
set swapped [scan_swap_flops scan_en]
puts "scan: $swapped flops swapped to scan flops"
global_connect

save_stage 4_scan_swap
