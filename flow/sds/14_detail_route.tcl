source flow/common/stage.tcl
source flow/sds/settings.tcl
source flow/sds/corners.tcl
source tools/layout_hooks.tcl

open_top 13_global_route
set ::clock_tree_built 1
define_mode_corners
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_route \
    -output_drc $build/reports/14_detail_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1

# the constraints on extracted wires, and the wires extracted again for the ports' loads
extract_for_timing $kit_dir/rcx_patterns.rules
read_mode_constraints
extract_for_timing $kit_dir/rcx_patterns.rules

# repair on extracted wires
# Global routes leave a few tens of ps of setup and hold that only the routed
# wires show, so both are repaired once more and the touched nets are routed
# again. Sign-off extracts the clock trunk about 20 ps slower than the
# router does, and the port paths, which share no clock path with their
# reference register, then lose about 10 ps of setup and 8 ps of hold to the
# derates. Both margins cover that.
set setup_margin 15
set hold_margin 10
with_hold_cells {repair_routed $kit_dir/rcx_patterns.rules $setup_margin $hold_margin}
# the repair leaves its working parasitics in the session
extract_for_timing $kit_dir/rcx_patterns.rules
report_scenes 14_detail_route

save_stage 14_detail_route
