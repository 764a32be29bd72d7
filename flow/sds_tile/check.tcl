source flow/common/stage.tcl
source flow/sds_tile/settings.tcl

set mode $::env(FLOW_MODE)
set out [expr {[info exists ::env(FLOW_CHECKS)] ? $::env(FLOW_CHECKS) : "$build/checks"}]
file mkdir $out

open_stage 8_detail_place

# every object query of the constraints must find something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/sds_tile/$mode.sdc"}]
source $kit_rc
estimate_parasitics -placement

check_setup -verbose > $out/${mode}_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/${mode}_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $out/${mode}_timing.rpt
report_checks -path_delay max -through [get_ports scan_en_in] >> $out/${mode}_timing.rpt

set summary [open $out/$mode.rpt w]
puts $summary "mode $mode"
puts $summary "unmatched_queries [llength $unmatched]"
foreach query $unmatched {
    puts $summary "unmatched $query"
}
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"

# placement and supply checks do not depend on the mode
if {$mode eq "func"} {
    set placement_fault [catch {check_placement -verbose -report_file_name $out/placement_faults.rpt}]
    puts $summary "placement [expr {$placement_fault ? "fault" : "legal"}]"
    foreach net {VDD VSS} {
        set grid_fault [catch {check_power_grid -net $net -error_file $out/grid_$net.rpt}]
        puts $summary "grid_$net [expr {$grid_fault ? "fault" : "connected"}]"
    }
}
close $summary
