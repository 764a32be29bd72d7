source flow/common/stage.tcl
source flow/sds/settings.tcl
source flow/sds/corners.tcl
source tools/layout_hooks.tcl

open_top 13_global_route
set ::clock_tree_built 1
read_mode_corners
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_route \
    -output_drc $build/reports/14_detail_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1

# repair on extracted wires
# Global routes leave a few tens of ps of setup and hold that only the routed
# wires show, so both are repaired once more and the touched nets are routed
# again. Setup keeps 10 ps in hand, since sign-off times one corner at a
# time and the flow both together.
set setup_margin 10
set hold_margin 6
with_hold_cells {repair_routed $kit_dir/rcx_patterns.rules $setup_margin $hold_margin}
report_scenes 14_detail_route

save_stage 14_detail_route
