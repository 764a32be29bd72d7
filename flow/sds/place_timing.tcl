source flow/common/stage.tcl
source flow/sds/settings.tcl

set mode $::env(TIMING_MODE)
open_top 9_detail_place
read_sdc constraints/sds/$mode.sdc
source $kit_rc
estimate_parasitics -placement

set report $build/reports/9_timing_$mode.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew input_pins} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
