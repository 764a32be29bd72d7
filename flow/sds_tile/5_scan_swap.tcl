source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/sds_tile/settings.tcl

open_stage 4_pdn

set swapped [scan_swap $kit_scan_twins $scan_unscanned "${scan_enable_stage}*" $kit_scan_inverter]
puts "scan flops: $swapped"
global_connect

save_stage 5_scan_swap
