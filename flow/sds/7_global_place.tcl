source flow/common/stage.tcl
source flow/sds/settings.tcl

open_top 6_scan_swap
read_modes
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

save_stage 7_global_place
