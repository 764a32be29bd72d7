source flow/common/stage.tcl
source flow/sds/settings.tcl

open_top 9_detail_place
source flow/sds/outline.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# tiles and their clock pins
set core_clock [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> k
        set tile_pin($k) [$inst findITerm core_clk]
    }
}
set pin_box [$tile_pin(0) getBBox]
set trunk_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# channel above tile k, which holds the tile's clock pin on its south side
proc channel_y {k} {
    global tile_y tile_height tile_field_top macro_field_y
    set bottom [expr {$tile_y($k) + $tile_height}]
    if {$k == 0} {
        set top $macro_field_y
    } else {
        set top $tile_y([expr {$k - 1}])
    }
    expr {($bottom + $top) / 2}
}

proc add_buffer {name master x y input} {
    global block db kit_site_width kit_row_height
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set x [snap_down $x $kit_site_width]
    set y [snap_down $y $kit_row_height]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# sinks of the port net
# The tiles' clock pins go to the leaves of the tile tree, and every other sink to the tap of the top branch.
set top_sinks {}
foreach iterm [$core_clock getITerms] {
    if {[[$iterm getInst] getMaster] ne $tile_master} {
        lappend top_sinks $iterm
    }
    $iterm disconnect
}

# trunk
# The root sits under the port at the north end. The trunk runs south along the tiles' clock pin line, with a
# buffer every 186.24 um (two tile pitches) through the centre channel of the macro field, and ends at the split
# in the channel between tiles 3 and 4, the middle of the tile field.
set trunk_buffer BUFx16f_ASAP7_75t_L
set stage_length [expr {2 * $tile_pitch}]
set split_y [channel_y 4]
set take_off_y [channel_y 0]
set root_y [expr {$die_height - $core_margin - 2.0}]
set net [add_buffer clock_root $trunk_buffer $trunk_x $root_y $core_clock]
set trunk_stages [expr {int(floor(($root_y - $split_y) / $stage_length - 0.5))}]
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set y [expr {$split_y + ($trunk_stages + 1 - $stage) * $stage_length}]
    set net [add_buffer clock_trunk_$stage $trunk_buffer $trunk_x $y $net]
    set trunk_net($stage) [list $y $net]
}
set split [add_buffer clock_split $trunk_buffer $trunk_x $split_y $net]

# tile tree
# A binary tree on the tiles' pin line: quarter buffers two tile pitches from the split, pair buffers one pitch
# further, and a leaf buffer beside each tile's clock pin. All clock pins lie on the tiles' north edges, so the
# upper tile of a pair takes one tile pitch of wire more than the lower one.
# The tile grid's M7 straps leave no legal track over the tiles, so the router takes these nets, like every other
# net across the tile field, through the edge bands.
set leaf_buffer BUFx12f_ASAP7_75t_L
set quarter(0) [add_buffer clock_quarter_north $trunk_buffer $trunk_x [channel_y 2] $split]
set quarter(1) [add_buffer clock_quarter_south $trunk_buffer $trunk_x [channel_y 6] $split]
for {set pair 0} {$pair < 4} {incr pair} {
    set upper [expr {2 * $pair}]
    set lower [expr {$upper + 1}]
    set net [add_buffer clock_pair_$pair $trunk_buffer $trunk_x [channel_y $lower] $quarter([expr {$pair / 2}])]
    foreach k [list $upper $lower] {
        set leaf_y [expr {$tile_y($k) + $tile_height + 1.5}]
        set leaf [add_buffer clock_leaf_tile_$k $leaf_buffer [expr {$trunk_x + 1.0}] $leaf_y $net]
        $tile_pin($k) connect $leaf
    }
}

# top branch
# The top's registers and macros hang on a mirror image of the tile tree about clock_trunk_4, where the trunk leaves
# the macro field: the trunk's stages below that point, the split, the quarter and pair buffers and the tiles'
# leaves are each copied at their reflection, with the same cell. The macro field and the top logic block are cut
# into slots that mirror the tiles (the top logic block joins the northernmost), and each slot with sinks gets the
# leaf that mirrors its tile's leaf, so that its tree spans a tile's size. Branches with no sinks below them are left
# out.
# The mirror's first stage takes its clock from the trunk buffer beside it, one stage above the reflection point. Its
# wires run among the buses of the centre channel and the top logic, where sign-off extracts them with up to twice
# the capacitance of the same wires over the tiles, and a full mirror put the top's registers 90 ps (SS) and 70 ps
# (FF) after the tiles'. The stage that this saves is given back at the taps, as sign-off times them, by the
# sign-off view ECO.
set mirror_axis $take_off_y
proc mirror {y} {
    global mirror_axis
    expr {2 * $mirror_axis - $y}
}
set return_x [expr {$trunk_x + 4.0}]

proc take_off_beside {y} {
    global trunk_net trunk_stages
    for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
        lassign $trunk_net($stage) trunk_y net
        if {abs($trunk_y - $y) < 2.0} {
            return $net
        }
    }
    error "no trunk stage beside the mirror at $y um"
}

# slots: the reflection of tile k spans its south edge to its north edge, mirrored
for {set k 0} {$k < 8} {incr k} {
    set slot_south($k) [mirror [expr {$tile_y($k) + $tile_height}]]
    set slot_north($k) [mirror $tile_y($k)]
}
proc slot_of {y} {
    global slot_south slot_north
    set best 0
    set best_distance inf
    for {set k 0} {$k < 8} {incr k} {
        set distance [expr {max(0.0, max($slot_south($k) - $y, $y - $slot_north($k)))}]
        if {$distance < $best_distance} {
            set best $k
            set best_distance $distance
        }
    }
    return $best
}
proc pin_y {iterm} {
    set box [$iterm getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A clock gate whose registers lie in several slots gets a copy in each further slot, on the same enable and test
# enable, so that every register takes its clock from the leaf of its own slot. The gate keeps the slot with the
# most of its registers. The equivalence checks take the copies as cloned gates.
# The fifo macros, which the tree stage hangs on register leaves, go to the nearest slot with registers.
proc centre {sinks} {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {[$sink getBBox] xMin}]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {[$sink getBBox] yMin}]] / double([llength $sinks]))}]
    list $x $y
}
set gate_copies 0
set macro_sinks {}
foreach iterm $top_sinks {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $macro_master} {
        lappend macro_sinks $iterm
        continue
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
        lappend slot_sinks([slot_of [pin_y $iterm]]) $iterm
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    array unset gated
    foreach sink [$gated_net getITerms] {
        if {[$sink isInputSignal]} {
            lappend gated([slot_of [pin_y $sink]]) $sink
        }
    }
    if {![array size gated]} {
        lappend slot_sinks([slot_of [pin_y $iterm]]) $iterm
        continue
    }
    set keep [lindex [lsort -integer -decreasing -index 1 [lmap k [array names gated] {list $k [llength $gated($k)]}]] 0 0]
    lappend slot_sinks($keep) $iterm
    if {[array size gated] > 1} {
        # the gate moves to the registers that it keeps
        $inst setLocation {*}[centre $gated($keep)]
    }
    foreach k [lsort -integer [array names gated]] {
        if {$k == $keep} {
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] gate_copy_$gate_copies]
        $copy setLocation {*}[centre $gated($k)]
        $copy setPlacementStatus PLACED
        foreach pin [$inst getITerms] {
            set name [[$pin getMTerm] getName]
            set net [$pin getNet]
            if {$name ni {CLK GCLK} && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                [$copy findITerm $name] connect $net
            }
        }
        set output [odb::dbNet_create $block gate_copy_${gate_copies}_clock]
        $output setSigType CLOCK
        [$copy findITerm GCLK] connect $output
        foreach sink $gated($k) {
            $sink disconnect
            $sink connect $output
        }
        lappend slot_sinks($k) [$copy findITerm CLK]
        puts "clock gate [$inst getName]: copy gate_copy_$gate_copies for [llength $gated($k)] registers in slot $k"
        incr gate_copies
    }
}
foreach iterm $macro_sinks {
    set y [pin_y $iterm]
    set best {}
    foreach k [array names slot_sinks] {
        set distance [expr {abs(($slot_south($k) + $slot_north($k)) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $k
            set best_distance $distance
        }
    }
    lappend slot_sinks($best) $iterm
}

# the trunk's stages below the take-off point, then the split
set stage 0
for {set trunk_stage 1} {$trunk_stage <= $trunk_stages} {incr trunk_stage} {
    set y [expr {$split_y + ($trunk_stages + 1 - $trunk_stage) * $stage_length}]
    if {$y < $take_off_y - 2.0} {
        incr stage
        if {$stage == 1} {
            set net [take_off_beside [mirror $y]]
        }
        set net [add_buffer clock_mirror_trunk_$stage $trunk_buffer $return_x [mirror $y] $net]
    }
}
set mirror_split [add_buffer clock_mirror_split $trunk_buffer $return_x [mirror $split_y] $net]

# quarters, pairs and leaves, where a slot below has sinks
set taps {}
foreach half {0 1} quarter_name {north south} quarter_channel {2 6} {
    set quarter_tiles [list [expr {4 * $half}] [expr {4 * $half + 1}] [expr {4 * $half + 2}] [expr {4 * $half + 3}]]
    if {![llength [concat {*}[lmap k $quarter_tiles {expr {[info exists slot_sinks($k)] ? $slot_sinks($k) : {}}}]]]} {
        continue
    }
    set quarter_net [add_buffer clock_mirror_quarter_$quarter_name $trunk_buffer $return_x [mirror [channel_y $quarter_channel]] $mirror_split]
    for {set pair [expr {2 * $half}]} {$pair < 2 * $half + 2} {incr pair} {
        set upper [expr {2 * $pair}]
        set lower [expr {$upper + 1}]
        if {![info exists slot_sinks($upper)] && ![info exists slot_sinks($lower)]} {
            continue
        }
        set pair_net [add_buffer clock_mirror_pair_$pair $trunk_buffer $return_x [mirror [channel_y $lower]] $quarter_net]
        foreach k [list $upper $lower] {
            if {![info exists slot_sinks($k)]} {
                continue
            }
            set leaf_y [mirror [expr {$tile_y($k) + $tile_height + 1.5}]]
            set leaf [add_buffer clock_mirror_leaf_$k $leaf_buffer $return_x $leaf_y $pair_net]
            $leaf rename clock_top_tap_$k
            foreach iterm $slot_sinks($k) {
                $iterm connect $leaf
            }
            lappend taps $leaf
            puts [format "slot %d: %.1f to %.1f um, leaf at %.1f um, %d sinks" $k $slot_south($k) $slot_north($k) $leaf_y [llength $slot_sinks($k)]]
        }
    }
}

global_connect
detailed_placement
check_placement -verbose

# Every trunk cell and net above the tap is kept as built, so that neither repair nor the tree builder resizes or
# moves them.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
        set output [[$inst findITerm Y] getNet]
        if {$output ni $taps} {
            set_dont_touch [get_nets [$output getName]]
        }
    }
}

save_stage 10_clock_trunk
