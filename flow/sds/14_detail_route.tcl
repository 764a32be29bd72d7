source flow/common/stage.tcl
source flow/sds/settings.tcl

open_top 13_global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_route \
    -output_drc $build/reports/14_detail_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1

save_stage 14_detail_route
