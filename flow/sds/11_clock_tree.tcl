source flow/common/stage.tcl
source flow/sds/settings.tcl
source flow/sds/corners.tcl
source flow/sds/clock_leaves.tcl
source flow/sds/lockup_clocks.tcl

open_top 10_clock_trunk
read_mode_corners
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# clock wires are priced as M5, where the local trees are routed
set_wire_rc -clock -layer M5

# nets below the taps
# The nets behind the fifo clock gates and the ring clock mux, and the TAP clock, get their trees first. The taps'
# trees are built after them, so that each can balance its own registers against the time spent behind the gates.
# The trunk and the return chain above the taps stay as they were built.
set taps {}
foreach net [$block getNets] {
    if {[string match clock_top_tap_* [$net getName]]} {
        lappend taps $net
    }
}
set tap_names [lmap net $taps {$net getName}]
set gated_nets [list [[[$block findBTerm tck] getNet] getName]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [$inst getName] eq "u_ring_clock_mux.u_mux"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend gated_nets [[$iterm getNet] getName]
            }
        }
    }
}

# fifo macros off the tap
# The tree builder would give the macros a tree of their own, clocked well before the registers. They are taken off
# and hung on the register tree once it stands.
set macro_master [[ord::get_db] findMaster fakeram7_256x256]
set macros {}
foreach tap $taps {
    foreach iterm [$tap getITerms] {
        if {[[$iterm getInst] getMaster] eq $macro_master} {
            lappend macros $iterm
            $iterm disconnect
        }
    }
}

# tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_max_skew 25
foreach nets [list $gated_nets {*}$tap_names] {
    clock_tree_synthesis \
        -clk_nets $nets \
        -buf_list $tree_buffers \
        -root_buf $tree_root_buffer \
        -max_skew $tree_max_skew \
        -apply_ndr half
}

# A leaf net is one whose driver reaches a tap through buffers alone, not through a clock gate or the mux.
proc ungated_leaf {net} {
    global taps
    set hops 0
    while {$net ni $taps && $hops < 20} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr hops
    }
    expr {$net in $taps}
}

# wide leaves
split_wide_leaves tree
global_connect

# each macro gets a leaf buffer of its own
# Hung on the nearest register leaf, two macros and their wires loaded one BUFx4 leaf to 61 fF, whose 200 ps edge
# came 110 ps late to the BIST registers on it (bist_select_q, 58.9 ps from the mean at sign-off, and 115 ps of
# clock slew at TT). Each macro now has a BUFx12f beside its clock pin, on the parent net of the nearest register
# leaf, so that it is clocked at about that leaf's time and loads no leaf.
set macro_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaves {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[ungated_leaf $net]} {
        lappend leaves [list {*}[$inst getLocation] $net]
    }
}
set row_height [ord::microns_to_dbu $kit_row_height]
set site_width [ord::microns_to_dbu $kit_site_width]
set k 0
foreach iterm $macros {
    set box [$iterm getBBox]
    set best {}
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    set driver [[$best getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_clock_buffer "clock_macro_$k"]
    set macro_box [[$iterm getInst] getBBox]
    # the pin's side of the macro, which faces the channel
    if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
        set x [expr {[$macro_box xMin] - [$macro_clock_buffer getWidth] - 2 * $site_width}]
    } else {
        set x [expr {[$macro_box xMax] + 2 * $site_width}]
    }
    set y [expr {([$box yMin] / $row_height) * $row_height}]
    $buffer setLocation [expr {($x / $site_width) * $site_width}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set output [odb::dbNet_create $block "clock_macro_${k}_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    puts "macro [[$iterm getInst] getName] on clock_macro_$k, on [$parent getName] beside [$driver getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from that leaf's register"
    incr k
}
global_connect

# lockup latches on leaves of their own (lockup_clocks.tcl), timed on placement estimates with the clocks propagated
foreach mode $timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
puts "lockup latches: [lockup_clocks $build/reports/11_clock_tree_lockups.rpt func] new leaves"
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew > $build/reports/11_clock_tree_skew.rpt
report_clock_latency > $build/reports/11_clock_tree_latency.rpt

check_placement -verbose
save_stage 11_clock_tree
