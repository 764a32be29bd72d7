# steps of the layout flow that need the router's own commands or options
# The flow's stage scripts call these procs, so that another router needs a
# new copy of this file alone.

# clock tree with a bound on skew
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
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

# ECO round on the routed database: setup by threshold swaps, sizes and
# removed buffers, which add no wires, and hold cells only at ends under the
# hold margin; slew and load are repaired only when a limit is broken; at
# most three rounds, each kept for any gain, since the misses left here are
# a few ps
proc repair_routed_eco {rules setup_margin repair_limits {hold_margin 0}} {
    set_extraction_rules_file $rules
    set limits [expr {$repair_limits ? {} : {-skip_design}}]
    repair_routed_timing -rounds 3 -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
        -repair_args {-sequence {vt_swap size unbuffer}} -hold_args {-hold_missed_only} {*}$limits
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
