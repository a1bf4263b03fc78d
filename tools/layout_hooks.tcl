# laypnr's own commands for steps of the layout scripts in flow/, which call these procs
# when tools/flow.mk names this file in LAYOUT_HOOKS

# Routing layers of single nets, kept by estimates, repairs and the router
proc hook_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Forecast of detailed routing on a copy of the placement; 1 if it will route
proc hook_route_forecast {report} {
    return [check_routability -report_file $report]
}

# Clock tree with a bound on skew, which laypnr's tree builder otherwise spends on timing
proc hook_clock_tree {root buffers max_skew diameter max_sink_slew} {
    clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $max_skew \
        -sink_clustering_max_diameter $diameter -max_sink_slew $max_sink_slew
}
