source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/sds_tile/settings.tcl

open_stage 6_global_place

set lengths [scan_stitch [dict values $kit_scan_twins] $scan_chains \
    {down {scan_down_in scan_down_out} up {scan_up_in scan_up_out}} \
    $kit_lockup_latch $build/scan_chains.txt]
puts "segment lengths: [lsort -integer -unique $lengths]"
global_connect

save_stage 7_scan_stitch
