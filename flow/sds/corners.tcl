# slow and fast scenes of the flow's modes
# Setup is repaired at the slow corner and hold at both. The fifo macros
# have one view, which serves both corners.
set timing_corners {SS FF}
set timing_modes {func capture shift}

# The scenes come first and the constraints after them, once a session, so
# that at_mean_arrival finds the registers' clock arrival in every scene. A
# second read adds port delays beside the first ones instead of replacing
# them. On routed wires the constraints are read after extraction, so that
# the reference register of the port budgets is the one nearest the mean on
# the wires that sign-off reads. Read before extraction, as the first layouts
# did, it stood 112 ps early at SS, and the inputs into the top's registers
# were padded for hold that sign-off did not ask for. Before routing they
# are read on unpriced wires: read after the placement or global-route
# estimates, which put the top's mean 180 to 300 ps late, they made the
# repairs at global route chase misses that the routed wires did not have.
proc define_mode_corners {} {
    global timing_corners timing_modes views macro_lib
    foreach corner $timing_corners {
        if {$corner ne "SS"} {
            foreach lib [kit_libs $corner] {
                read_liberty $lib
            }
            read_liberty $views/sds_tile_$corner.lib
        }
    }
    foreach mode $timing_modes {
        set_mode $mode
    }
    foreach corner $timing_corners {
        set libs [concat [kit_libs $corner] $views/sds_tile_$corner.lib $macro_lib]
        foreach mode $timing_modes {
            define_scene ${mode}_$corner -mode $mode -liberty $libs
        }
    }
}

proc read_mode_constraints {} {
    global timing_modes
    foreach mode $timing_modes {
        read_sdc -mode $mode constraints/sds/$mode.sdc
    }
}

# before the tree, where the budgets count from the clock's own edge
proc read_mode_corners {} {
    define_mode_corners
    read_mode_constraints
}

proc report_scenes {stage} {
    global build timing_corners timing_modes
    set summary [open $build/reports/${stage}_slack.rpt w]
    foreach mode $timing_modes {
        foreach corner $timing_corners {
            set scene ${mode}_$corner
            puts $summary [format "%-12s setup_wns_ps %9.1f setup_tns_ps %11.1f hold_wns_ps %9.1f hold_tns_ps %11.1f" \
                $scene [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
                [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
        }
    }
    close $summary
    report_design_area > $build/reports/${stage}_area.rpt
    report_cell_usage > $build/reports/${stage}_cells.rpt
}
