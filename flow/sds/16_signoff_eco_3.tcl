# third pass of the sign-off view ECO, on sign-off's view of the second pass's layout
set ::env(FLOW_SIGNOFF_VIEW) $::env(FLOW_SIGNOFF_VIEW)_3
set eco_stages {16_signoff_eco_2 16_signoff_eco_3}

# no clock stage
# The second pass leaves every slot within half a stage of the tiles. The latency step's trial stage would cut a
# routed clock net, and taking it out again drops that net's parasitics, after which this pass read +3.8 ps on paths
# that sign-off failed by 18 ps. The step is therefore replaced, once the shared script has defined it, by one that
# adds nothing.
proc skip_clock_stages {command code result operation} {
    if {[lindex $command end] eq "flow/sds/latency_target.tcl"} {
        proc ::latency_target_pads {report_file args} {
            set report [open $report_file w]
            puts $report "no clock stages in the third pass"
            close $report
            return {}
        }
    }
}
trace add execution source leave skip_clock_stages
source flow/sds/16_signoff_eco.tcl
