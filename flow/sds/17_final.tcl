source flow/common/stage.tcl
source flow/sds/settings.tcl
source flow/sds/corners.tcl

source tools/layout_hooks.tcl

open_top 16_signoff_eco_4
check_placement -verbose
count_route_violations $build/reports/17_final_drc.rpt
save_stage 17_final
check_port_net_names
write_def $build/final.def
write_verilog $build/final.v

# Extraction drops the router's patches, so the layout is written out first.
set ::clock_tree_built 1
define_mode_corners
source $kit_rc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef

# The timer takes this extraction only from the SPEF, so the constraints come after it, and the SPEF is read again
# for the ports' loads.
read_spef $build/final.spef
read_mode_constraints
read_spef $build/final.spef
report_scenes 17_final
