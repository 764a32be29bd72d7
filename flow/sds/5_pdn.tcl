source flow/common/stage.tcl
source flow/sds/settings.tcl

open_top 4_taps
source flow/sds/outline.tcl
set block [ord::get_db_block]
set m9 [[[ord::get_db] getTech] findLayer M9]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# bump straps on M9
# Each bump lands on an M9 strap of its own, as wide as the pad and reaching to 2 um short of the next bump of the
# other net in its column. The M8 mesh joins the straps of one net.
set half_width [expr {$bump_pad / 2}]
set half_length [expr {$bump_pitch / 2 - 2.0}]
foreach bump $bumps {
    lassign $bump name x y
    set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
    odb::dbSBox_create $wire $m9 \
        [ord::microns_to_dbu [expr {max($x - $half_width, 0)}]] \
        [ord::microns_to_dbu [expr {max($y - $half_length, 0)}]] \
        [ord::microns_to_dbu [expr {min($x + $half_width, $die_width)}]] \
        [ord::microns_to_dbu [expr {min($y + $half_length, $die_height)}]] \
        STRIPE
}
define_pdn_grid -existing

# core grid
# Cut pitches keep the kit's via spacing on V6, V7 and V8, which the default arrays break.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.12 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
# The core grid's M7 straps run on over the tiles and drop onto the tiles' M6 pin straps, so the tiles need no grid
# of their own. A denser M7 over the tiles left no legal signal track there, and a tile grid's vias met the core
# grid's closer than the cut spacing allows. The gaps between straps carry the clock trunk and the other nets that
# cross the tile field.

# fifo macros
define_pdn_grid -name macros -macro -cells fakeram7_256x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_pdn
