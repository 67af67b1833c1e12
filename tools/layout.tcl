# Layout commands that are laypnr's own, behind the names that the flow's
# scripts call, so that flow/ keeps to OpenROAD's commands. Another tool
# that takes the flow supplies its own version of these procedures.

# Evens out the standing clock trees within a skew limit
proc even_out_clock_trees {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Holds nets to a range of routing layers, for routes and estimates
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Count of opens and unrouted connections on the routed database; a
# redirection (> file) is passed on to the check
proc wiring_faults {args} {
    check_wiring {*}$args
}
