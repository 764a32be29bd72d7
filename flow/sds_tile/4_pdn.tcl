source flow/common/stage.tcl
source flow/sds_tile/settings.tcl

open_stage 3_taps

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps and M6 pin straps
# the M6 straps run west to east over the whole tile, so that the parent's
# M7 mesh can drop onto them anywhere
define_pdn_grid -name tile -voltage_domains CORE -pins $pin_strap_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid tile -layer $pin_strap_layer -width $pin_strap_width \
    -spacing $pin_strap_spacing -pitch $pin_strap_pitch -offset [expr {$pin_strap_pitch / 2}] \
    -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $strap_layer]
add_pdn_connect -grid tile -layers [list $strap_layer $pin_strap_layer]
pdngen

check_power_grid -net VDD -floorplanning -error_file $build/reports/4_pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $build/reports/4_pdn_vss.rpt

save_stage 4_pdn
