source flow/common/stage.tcl
source flow/sds/settings.tcl

open_top 8_scan_stitch
read_modes
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# port buffers and electrical repair
# This also builds the buffer trees of the scan enable nets.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area > $build/reports/9_detail_place_area.rpt
report_cell_usage > $build/reports/9_detail_place_cells.rpt
save_stage 9_detail_place
save_def 9_detail_place
