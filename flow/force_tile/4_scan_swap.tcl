source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
open_stage 3_grid

# SCAN FLOPS
set swapped [scan_swap_flops scan_en]
puts "scan: $swapped flops swapped to scan flops"
global_connect

save_stage 4_scan_swap
