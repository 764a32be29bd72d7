source flow/common/stage.tcl
source flow/sds/settings.tcl

# typical corner, as sign-off takes for the drop
foreach lib [kit_libs TT] {
    read_liberty $lib
}
read_liberty $views/sds_tile_TT.lib
read_liberty $macro_lib
read_db $build/5_pdn.odb
read_sdc $sdc_func
source flow/sds/outline.tcl

set block [ord::get_db_block]
set out $build/ir
file mkdir $out
set supply 0.7

# wire resistance
# The platform leaves M8 and M9 without resistance, so they get the value that sign-off takes.
source $kit_rc
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# bump sources
# Each pad feeds its fingers at nine points spread over the pad, on the outer and middle fingers, as sign-off's
# sources stand.
foreach net {VDD VSS} {
    set file($net) [open $out/$net.vsrc w]
}
set offset [expr {$bump_pad / 3}]
set outer [expr {($bump_fingers - 1) / 2.0 * $bump_finger_pitch}]
foreach bump $bumps {
    lassign $bump net x y
    foreach dx [list -$outer 0 $outer] {
        foreach dy [list -$offset 0 $offset] {
            puts $file($net) [format "%.3f, %.3f, 1, %s" [expr {$x + $dx}] [expr {$y + $dy}] \
                [expr {$net eq "VDD" ? $supply : 0.0}]]
        }
    }
}
foreach net {VDD VSS} {
    close $file($net)
}

# power of the top's own cells and the macros
# The top's cells are not placed yet, so their power is spread evenly over the well taps, which stand in every row
# that those cells can take. Each macro draws its Liberty power plus the extra that the estimate assumes.
set activity $::env(IR_ACTIVITY)
set macro_extra $::env(IR_MACRO_EXTRA_W)
set_power_activity -global -activity $activity
set scene [lindex [sta::scenes] 0]
set top_power 0.0
set macro_power 0.0
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $tile_master} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
        continue
    }
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    if {$master eq $macro_master} {
        set macro_power [expr {$macro_power + $power}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power + $macro_extra}]
    } else {
        set top_power [expr {$top_power + $power}]
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}
foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$top_power / [llength $taps]}]
}
puts [format "top cells %.2f mW at activity %.2f over %d taps, macros %.2f mW from Liberty plus %.2f mW each" \
    [expr {$top_power * 1e3}] $activity [llength $taps] [expr {$macro_power * 1e3}] [expr {$macro_extra * 1e3}]]

# drop at each tile power density
set tile_area [expr {$tile_width * $tile_height}]
foreach density $::env(IR_TILE_DENSITIES) {
    set tile_power [expr {$density * $tile_area * 1e-6}]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tile_master} {
            set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
        }
    }
    foreach net {VDD VSS} {
        set voltages $out/${net}_$density.csv
        analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages
        set ideal [expr {$net eq "VDD" ? $supply : 0.0}]
        set worst $ideal
        set where {}
        set source [open $voltages]
        gets $source
        while {[gets $source line] >= 0} {
            set fields [split $line ,]
            set volts [lindex $fields end]
            if {abs($volts - $ideal) > abs($worst - $ideal)} {
                set worst $volts
                set where [lindex $fields 0]
            }
        }
        close $source
        set drop [expr {abs($ideal - $worst)}]
        puts [format "IR estimate %s, tiles %.2f W/mm2 (%.2f mW each): worst drop %.2f mV (%.2f%% of %.2f V) at %s, %.2f%% at 1.25 times the power" \
            $net $density [expr {$tile_power * 1e3}] [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] \
            $supply $where [expr {125 * $drop / $supply}]]
    }
}
