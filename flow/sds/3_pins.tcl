source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/sds/settings.tcl

open_top 2_macros
source flow/sds/outline.tcl
suppress_message PPL 70
set block [ord::get_db_block]

proc tile_pin_center {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tile_pin_of {bterm} {
    global tile_master
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $tile_master} {
            return $iterm
        }
    }
    error "port [$bterm getName] does not reach a tile pin"
}

# bank and row ports
# Each bank and row port goes on the die edge level with the tile pin that it joins, on that pin's layer, which
# puts the rows in order and each bank opposite its tile.
set west 0
set east 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ub_* $name] && ![string match row_* $name]} {
        continue
    }
    set iterm [tile_pin_of $bterm]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    lassign [tile_pin_center $iterm] x y
    if {[string match ub_* $name]} {
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
        incr west
    } else {
        place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
        incr east
    }
}
puts "$west bank pins on the west edge, $east row pins on the east edge"

# scan chain ends
# scan_in[i] and scan_out[i] sit on the north edge above tile 0's down and up pins of chain i, so that the top's
# segments of each chain run straight north and south.
foreach direction {in out} tile_port {scan_down_in scan_up_out} {
    foreach name [port_bits scan_$direction] {
        lassign [tile_pin_center [tile_pin_of [$block findBTerm $name]]] x y
        place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_height] -force_to_die_boundary
    }
}

# core clock
# The clock root is at the north end of the strip centre, where the trunk starts.
place_pin -pin_name core_clk -layer $pin_layer_north -location [list [expr {$die_width / 2}] $die_height] \
    -force_to_die_boundary

# weight load bus
# The 1,027 pins alternate between M4 and M6 in bit order from the north, because one layer alone has too few
# free tracks along the top block.
set load [concat wl_valid wl_last wl_fp8 [port_bits wl_data]]
set margin 2.0
set positions [spread [llength $load] [expr {$top_block_top - $margin}] [expr {$top_block_y + $margin}]]
set layers $pin_layer_load
foreach name $load position $positions {
    place_pin -pin_name $name -layer [lindex $layers 0] -location [list $die_width $position] -force_to_die_boundary
    set layers [lreverse $layers]
}

# all other ports
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend north [$bterm getName]
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north -corner_avoidance 2.0

save_stage 3_pins
