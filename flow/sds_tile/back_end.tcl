source tools/layout_hooks.tcl

# clock tree and routing
# Clock nets route on M4 and above, clear of the dense M2 and M3 of the
# skew rows. Hold is repaired 6 ps past the constraints' own 8 ps, because
# flat timing at the top reads hold inside a tile 4 to 6 ps worse than the
# tile alone.
set min_clock_layer M4
set hold_margin 6

# fill
# plain fillers of every threshold flavour, since a gap takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to the
# wires above them, so none are used.
set filler_cells {}
foreach flavour $kit_flavours {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# slow and fast corners in one session
# setup is repaired at the slow corner and hold at both
set timing_corners {SS FF}

proc open_corners {name} {
    global build timing_corners
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [kit_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build/$name.odb
}

# a stage after the tree reads the constraints with the tree built, so that
# port budgets count from the registers' mean clock arrival
proc open_clocked_stage {name} {
    global sdc_flow kit_rc kit_dont_use min_routing_layer max_routing_layer min_clock_layer
    open_corners $name
    set ::clock_tree_built 1
    read_sdc $sdc_flow
    set_propagated_clock [all_clocks]
    source $kit_rc
    set_dont_use $kit_dont_use
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# The flow's constraints hold scan enable low behind the scan_en_q stage, so the timer passes over the slew and load
# of its fanout, which sign-off still checks (358 ps at a repair inverter's scan-enable loads in the 294-row tile,
# against 320 ps). Limits are repaired, and reported, with that case analysis lifted.
proc with_scan_enable_free {script} {
    unset_case_analysis [get_pins scan_en_q*/QN]
    uplevel 1 $script
    set_case_analysis 1 [get_pins scan_en_q*/QN]
}

proc report_corners {stage} {
    global build timing_corners
    set summary [open $build/reports/${stage}_slack.rpt w]
    foreach corner $timing_corners {
        puts $summary "${corner}_setup_wns_ps [format %.1f [worst_slack -corner $corner -max]]"
        puts $summary "${corner}_setup_tns_ps [format %.1f [total_negative_slack -corner $corner -max]]"
        puts $summary "${corner}_hold_wns_ps [format %.1f [worst_slack -corner $corner -min]]"
        puts $summary "${corner}_hold_tns_ps [format %.1f [total_negative_slack -corner $corner -min]]"
    }
    close $summary
    report_design_area > $build/reports/${stage}_area.rpt
}
