source flow/common/stage.tcl
source flow/sds_tile/settings.tcl
source flow/sds_tile/back_end.tcl

open_corners 8_detail_place
read_sdc $sdc_flow
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# clock wires are priced as M5, where the tree is routed, not as the kit's
# average layer, which is about three times as resistive
set_wire_rc -clock -layer M5

# tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_max_skew 25
build_clock_tree $tree_max_skew \
    -buf_list $tree_buffers \
    -root_buf $tree_root_buffer
report_clock_skew > $build/reports/9_clock_tree_skew.rpt
report_clock_latency > $build/reports/9_clock_tree_latency.rpt

# port budgets from the built tree
# The constraints are read again so that at_mean_arrival takes a reference
# pin at the mean arrival of the tile's registers, as sign-off does.
set ::clock_tree_built 1
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner, hold at both
repair_timing -setup
with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
detailed_placement

# shift paths
# Capture holds scan enable off, which may hide the scan-in arcs, so hold on
# the chains is repaired once more with the shift constraints.
unset_case_analysis [get_pins scan_en_q*/QN]
read_sdc constraints/sds_tile/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
detailed_placement

# back to capture for the reports
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_placement -verbose
report_corners 9_clock_tree

save_stage 9_clock_tree
