# Steps whose options belong to the layout tool alone. The flow calls these procedures by their neutral
# names, so another tool needs only a new copy of this file.

# CLOCK TREE
# The tool's own bounds on skew and slew keep the builder from spending skew on data paths.
proc build_clock_tree {max_skew max_slew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# GLOBAL PLACEMENT
# A fixed seed makes the placement repeat exactly at a fixed thread count.
proc place_global {seed args} {
  global_placement {*}$args -random_seed $seed
}

# ROUTING CHECK
# The router's checker alone, on the routed database, with its markers in a report.
proc check_routed_layout {report} {
  detailed_route -check_only -output_drc $report
}

# REPAIR LIMITS
# Besides the Liberty and SDC limits, the tool's repairs cure crosstalk of their own accord: they buffer nets into
# and over hardened blocks and cut long wires, which sign-off neither times nor limits. The setting is kept in the
# database, and each stage sets it again.
proc repair_to_limits {} {
  set_signoff_parts -noise_cures 0
}

# LAYERS OF ONE NET
# The router keeps the named nets to the given layers, as the clock trunk needs.
proc route_net_on_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}
