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
    if {abs($y - $take_off_y) < 2.0} {
        set take_off $net
    }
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
# The top's registers and macros take the clock off the trunk where it leaves the macro field, two trunk stages
# before the split, and their own tree runs back north over the 770 um to the top block. Their wire from the root is
# then about as long as a tile's (1,540 um against 1,420 to 1,510 um), with about as many buffers, so that the two
# move together between corners. A copy of a tile's path taken off at the split would add those 744 um twice.
set tap [add_buffer clock_top_leaf $leaf_buffer [expr {$trunk_x - 3.0}] $take_off_y $take_off]
$tap rename clock_top_tap
foreach iterm $top_sinks {
    $iterm connect $tap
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
        if {$output ne $tap} {
            set_dont_touch [get_nets [$output getName]]
        }
    }
}

save_stage 10_clock_trunk
