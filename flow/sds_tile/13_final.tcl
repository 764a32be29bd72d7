source flow/common/stage.tcl
source flow/sds_tile/settings.tcl
source flow/sds_tile/back_end.tcl

open_clocked_stage 12_fill

# hand-off layout
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 13_final
write_def $build/final.def

# the netlist leaves out fillers and taps, which have no function
write_verilog -remove_cells [concat $filler_cells $kit_tap_cell] $build/final.v
check_placement -verbose
count_route_violations $build/reports/13_final_drc.rpt

# extracted timing
extract_for_timing $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
report_corners 13_final
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/reports/13_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF > $build/reports/13_final_hold.rpt
report_clock_skew > $build/reports/13_final_skew.rpt
with_scan_enable_free {report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/13_final_electrical.rpt}
