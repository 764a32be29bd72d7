source flow/common/stage.tcl
source flow/sds_tile/settings.tcl
source flow/sds_tile/back_end.tcl

open_clocked_stage 9_clock_tree

# crowded places
report_crowding $build/reports/10_crowded.rpt

# first route
global_route -congestion_report_file $build/reports/10_congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_corners 10_global_route_first

# repair on routed wires
global_route -start_incremental
with_scan_enable_free {repair_design}
repair_timing -setup
with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
with_scan_enable_free {repair_design}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/10_congestion.rpt

estimate_parasitics -global_routing
report_corners 10_global_route
with_scan_enable_free {report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/10_global_route_electrical.rpt}

save_stage 10_global_route
