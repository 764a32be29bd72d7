source flow/common/stage.tcl
source flow/sds_tile/settings.tcl
source flow/sds_tile/back_end.tcl

open_stage 11_detail_route

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 12_fill
