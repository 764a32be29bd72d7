source flow/common/stage.tcl
source flow/sds/settings.tcl
source flow/sds/corners.tcl
source tools/layout_hooks.tcl

# ECO on the routed database
# The repair in the stage before routes the nets that it touches again, and the router may then take other nets
# round new cells, so a few slew, setup or hold misses show only on the final wires. This stage times the routed
# database on extracted wires at both corners, writes what misses, repairs it once with the touched nets routed
# again, and writes what is left. It runs at the flow's pinned thread count, so that it repeats exactly.
open_top 14_detail_route
set ::clock_tree_built 1
define_mode_corners
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Setup keeps 15 ps in hand, since sign-off reads the port paths about 10 ps worse, and is repaired by threshold
# swaps, sizes and removed buffers alone: new buffers in the crowded macro channels left thousands of routing
# violations, and the round was undone. Hold is padded only at ends under 8 ps, which sign-off reads up to 8 ps worse
# on port paths, since the stage before kept 10 ps at every end that it could. Slew and load are repaired only where
# a limit of the cells is broken (remap74500/C, 0.410 ns at sign-off in the second pass, a 211 um net that the router
# took round crowded channels after the last repair).
set setup_margin 15
set hold_margin 8

# the constraints on extracted wires, and the wires extracted again for the ports' loads
extract_for_timing $kit_dir/rcx_patterns.rules
read_mode_constraints
extract_for_timing $kit_dir/rcx_patterns.rules
report_scenes 15_eco_before
report_check_types -max_slew -max_capacitance -violators > $build/reports/15_eco_before_electrical.rpt
report_cell_usage > $build/reports/15_eco_before_cells.rpt
set before [open $build/reports/15_eco_before_electrical.rpt]
set repair_limits [regexp {VIOLATED} [read $before]]
close $before

with_hold_cells {repair_routed_eco $kit_dir/rcx_patterns.rules $setup_margin $repair_limits $hold_margin}

extract_for_timing $kit_dir/rcx_patterns.rules
report_scenes 15_eco
report_check_types -max_slew -max_capacitance -violators > $build/reports/15_eco_electrical.rpt
save_stage 15_eco
