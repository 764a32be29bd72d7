# fourth pass of the sign-off view ECO, on sign-off's view of the third pass's layout
set ::env(FLOW_SIGNOFF_VIEW) $::env(FLOW_SIGNOFF_VIEW)_4
set eco_stages {16_signoff_eco_3 16_signoff_eco_4}

# useful skew in place of the latency stages
# After the third pass, on the layouts of this commit's flow, one setup end stayed 0.85 ps short at SS in every
# mode: tile 0's scan_up_out[30] into u_bist.group_fail_q[214]/SI, whose path runs through ten SLVT buffers over the
# macro field, so that no swap, size or buffer of the router's repair mended it. The slots stand within half a stage
# of the tiles by now, so this pass adds no latency stage. In its place a register whose setup end is still under the
# target gets a clock stage of its own (clock_skew_pads, clock_skew.tcl) where its hold ends and the setup ends that
# it launches keep their targets. The step is put in, once the shared script has defined the latency step, in the
# same way as in the third pass.
# Paths from input ports still short of the input-port margin (10 ps, as in 16_signoff_eco.tcl) then get larger
# drives (input_path_sizes, input_sizing.tcl), and the resized cells are placed and routed again with the stages.
proc useful_skew_in_place {command code result operation} {
    if {[lindex $command end] eq "flow/sds/latency_target.tcl"} {
        proc ::latency_target_pads {report_file args} {
            global setup_target hold_target
            source flow/sds/clock_skew.tcl
            set pads [clock_skew_pads $report_file $setup_target $hold_target]
            source flow/sds/input_sizing.tcl
            set sized [input_path_sizes [file rootname $report_file]_sizing.rpt $setup_target $hold_target 10.0]
            puts "useful skew stages: [llength $pads], cells resized on input paths: [llength $sized]"
            return [concat $pads $sized]
        }
    }
}
trace add execution source leave useful_skew_in_place
source flow/sds/16_signoff_eco.tcl
