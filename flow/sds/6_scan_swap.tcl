source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/sds/settings.tcl

open_top 5_pdn

set swapped [scan_swap $kit_scan_twins $scan_unscanned "${scan_enable_stage}*" $kit_scan_inverter]
puts "scan flops: $swapped"
global_connect

save_stage 6_scan_swap
