source flow/common/stage.tcl
source flow/sds_tile/settings.tcl
source flow/sds_tile/back_end.tcl

open_clocked_stage 10_global_route

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $build/reports/11_detail_route_drc.rpt \
    -verbose 1

# hold on extracted wires
# Routing takes up to 4 ps of hold from the fast corner on paths that met
# the margin at global route, so hold is repaired once more and the touched
# nets are routed again.
with_hold_cells {repair_routed_hold $kit_dir/rcx_patterns.rules $hold_margin}
report_corners 11_detail_route

save_stage 11_detail_route
