source flow/common/stage.tcl
source flow/sds_tile/settings.tcl

open_stage 7_scan_stitch
read_sdc $sdc_flow
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area > $build/reports/8_detail_place_area.rpt
save_stage 8_detail_place
save_def 8_detail_place
