# steps of the layout flow that need the router's own commands or options
# The flow's stage scripts call these procs, so that another router needs a
# new copy of this file alone.

# clock tree with a bound on skew
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# clock tree with bounds on skew and on the slew at the registers' clock
# pins, which the tree builder aims to meet with margin
proc build_clock_tree_sharp {max_skew max_sink_slew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_sink_slew $max_sink_slew
}

# crowded places from a trial route without timing, worst first
proc report_crowding {report} {
    check_routability -report_file $report
}

# hold repair on extracted wires, with the touched nets routed again
proc repair_routed_hold {rules hold_margin} {
    set_extraction_rules_file $rules
    repair_routed_timing -hold_margin $hold_margin -skip_design
}

# setup, hold, slew and load repair on extracted wires, with the touched
# nets routed again
proc repair_routed {rules setup_margin hold_margin} {
    set_extraction_rules_file $rules
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin
}

# ECO round on the routed database: only ends that miss hold get hold cells,
# slew keeps a share of each limit in hand, at most two rounds, each undone
# if it loses more than it wins
proc repair_routed_eco {rules setup_margin slew_margin} {
    set_extraction_rules_file $rules
    repair_routed_timing -rounds 2 -setup_margin $setup_margin -hold_margin 0 \
        -hold_args {-hold_missed_only} -design_args [list -slew_margin $slew_margin]
}

# violations of the routed database, without routing
proc count_route_violations {report} {
    detailed_route -check_only -output_drc $report
}

# extraction for timing with the kit's rules
proc extract_for_timing {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing
}
