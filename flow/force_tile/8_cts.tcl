source flow/force_tile/config.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/corners.tcl
source flow/common/clock_gates.tcl
open_layout $results_dir/7_detail_place.odb 0
set_routing_layers -signal $min_layer-$max_layer

# CLOCK GATES
clone_clock_gates $gate_load $gate_span $gate_cells
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# Clock wires are estimated on M5 (set_layout_rc). The skew bound keeps the builder from spending skew on data paths.
# The tree is built on clk alone, so that the gates drive their registers with no buffer between.
build_clock_tree $cts_max_skew $cts_max_slew -buf_list $cts_buffers -root_buf $cts_root -clk_nets clk \
  -sink_clustering_size $cts_cluster_size
drop_single_load_root [[[ord::get_db_block] findBTerm clk] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FREE REGISTERS
# The builder brings the gates' clock pins and the free registers to one time, which leaves the free ones a
# gate's delay early. A group that comes leaf_balance before the mean gets a leaf buffer. Hung before the tree,
# the buffers were taken for early sinks and padded by as much again.
buffer_free_registers clk $gate_load $gate_span $leaf_buffers clk_leaf $leaf_balance
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# PORT BUDGETS AFTER THE TREE
# The SDC is read again so that every port delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# SCAN ORDER BY CLOCK BRANCH
# The chains were stitched clock gate by clock gate before the tree. Each chain is taken again branch by branch
# down the built tree, so that consecutive flops share their gate, and the next gate hangs on the same buffer
# where it can. Where a hop must leave a branch, it goes from the later branch to the earlier one.
set block [ord::get_db_block]
set arrivals [scan_clock_arrivals]
set reordered 0
set buffers {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  lassign [scan_segment_from [$port getNet] buffers] head flops tail
  scan_reorder_by_branch $head $flops $tail $arrivals
  incr reordered [llength $flops]
}
puts "scan: $reordered flops taken again by clock branch, [scan_drop_idle_buffers $buffers] idle buffers dropped"
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints_complete
check_supplies_connected
check_slvt_share $slvt_limit

# REPORTS
set reports $route_dir/reports
file mkdir $reports
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $reports/8_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $reports/8_hold.rpt
report_stage 8_cts $reports/8_summary.rpt

save_layout $route_dir/8_cts
