source flow/common/stage.tcl
source flow/sds/settings.tcl
source flow/sds/corners.tcl

open_top 12_repair
set ::clock_tree_built 1
read_mode_corners
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_route -congestion_report_file $build/reports/13_global_route_congestion.rpt
estimate_parasitics -global_routing
report_scenes 13_global_route_first

# repair on routed estimates
# Slew and load were repaired after the tree, and a second pass here only adds buffers against crosstalk, which no
# limit asks for. Hold buffers are capped at 3% of the cells, because the clock crosses the tile field through the
# edge bands, where uncapped hold repair filled the rows and overflowed the routes.
set setup_margin 10
set hold_margin 6
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
with_hold_cells {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3 -warn_on_max_buffer_count}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/13_global_route_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scenes 13_global_route
save_stage 13_global_route
