source flow/common/stage.tcl
source flow/sds_tile/settings.tcl

open_stage 5_scan_swap
read_sdc $sdc_flow
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

save_stage 6_global_place
