# lockup latches on the port registers' time
# A lockup latch is transparent while its clock is low, and sign-off clocks it at the falling edge, less half the
# period. The trunk and the trees pass the falling edge more slowly than the rising one: on sign-off's parasitics of
# the flow of 84009f3 the fall came 55 ps after the rise at the slot-7 tap and 63 ps after it at the latches, which
# put the 32 latches 62 to 65 ps after the mean of the top's port registers, against sign-off's 50 ps. The placement
# estimates read 47 ps at the latches.
#
# Each group of latches on one leaf net gets a leaf of its own: a copy of its leaf buffer at the group's centre, on
# one of the nets above the old leaf, through buffers and clock gates up to the slot's tap. Each such net is tried on placement estimates, and the one on which the latches open nearest the
# rising mean of their slot's other registers, at SS and FF together, is kept. The old leaf stays if no net comes
# within 1 ps closer. The slot's latency target moves the latches with their slot later on.
#
# On the layouts of 84009f3 the placement estimates put the latches 9.7 to 17.0 ps nearer their slot's mean than
# sign-off's parasitics did, at SS and FF alike (47 against 60 ps on average). The choice therefore aims the
# latches' opening lockup_estimate_gap early on the estimates.
#
# A latch may so take its clock from above the clock gate of the segment's last flop. It only passes that flop's
# bit on to scan_out while the chain shifts, when every clock gate is open by its test enable; otherwise it holds a
# bit that no function reads. Below the gates alone, the 16 gated latches came no nearer than +32 to +38 ps at FF
# on placement estimates, which read this gap 16 ps smaller than sign-off did.

# clock-pin arrivals: rising midpoint, and falling midpoint less half the period, between early and late
set lockup_estimate_gap 13.0

proc lockup_edges {scene pin} {
    global lockup_half_period
    with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
    if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> rise_early rise_late]} {
        error "no rising arrival of core_clk at $pin in scene $scene"
    }
    if {![regexp {\(core_clk v\) r [-:]+ f ([-0-9.e]+):([-0-9.e]+)} $text -> fall_early fall_late]} {
        error "no falling arrival of core_clk at $pin in scene $scene"
    }
    list [expr {($rise_early + $rise_late) / 2}] [expr {($fall_early + $fall_late) / 2 - $lockup_half_period}]
}

# registers below a net, through buffers and clock gates, latches left out
proc lockup_slot_registers {net} {
    global kit_lockup_latch
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && $master ne $kit_lockup_latch} {
                lappend found [$inst getName]/CLK
            }
        }
    }
    return $found
}

# the nets above a leaf net, nearest first, through buffers and clock gates up to the slot's clock_top_tap net,
# which ends the list
proc lockup_ancestors {leaf} {
    set ancestors {}
    set net $leaf
    for {set hops 0} {$hops < 30} {incr hops} {
        if {$net ne $leaf} {
            lappend ancestors $net
        }
        if {[string match clock_top_tap_* [$net getName]]} {
            return [list $ancestors $net]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    error "the leaf net [$leaf getName] reaches no clock_top_tap net through buffers and clock gates"
}

# rising mean arrival of a slot's registers at each scene
proc lockup_slot_mean {tap scenes} {
    set registers [lockup_slot_registers $tap]
    if {![llength $registers]} {
        error "the tap [$tap getName] has no registers"
    }
    lmap scene $scenes {
        expr {[tcl::mathop::+ {*}[lmap pin $registers {lindex [lockup_edges $scene $pin] 0}]] / [llength $registers]}
    }
}

proc lockup_clocks {report_file mode} {
    global kit_lockup_latch lockup_half_period lockup_estimate_gap
    set block [ord::get_db_block]
    set scenes [list ${mode}_SS ${mode}_FF]
    set_mode $mode
    set lockup_half_period [expr {[get_property [get_clocks core_clk] period] / 2}]
    set report [open $report_file w]

    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $kit_lockup_latch} {
            dict lappend groups [[$inst findITerm CLK] getNet] $inst
        }
    }
    if {![dict size $groups]} {
        error "no lockup latches ($kit_lockup_latch) in the top"
    }
    estimate_parasitics -placement

    set count 0
    dict for {leaf latches} $groups {
        lassign [lockup_ancestors $leaf] ancestors tap
        set target [lockup_slot_mean $tap $scenes]
        set leaf_driver [[$leaf getFirstOutput] getInst]
        set pins [lmap latch $latches {string cat [$latch getName] /CLK}]
        # the latches' opening now, at each scene
        set opening [lmap scene $scenes {
            expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [lockup_edges $scene $pin] 1}]] / [llength $pins]}
        }]
        puts $report [format "%s: %d latches, slot %s at %.1f ps (SS) and %.1f ps (FF), latches open at %+.1f and %+.1f ps from it" \
            [$leaf getName] [llength $latches] [$tap getName] {*}$target \
            [expr {[lindex $opening 0] - [lindex $target 0]}] [expr {[lindex $opening 1] - [lindex $target 1]}]]
        if {![llength $ancestors]} {
            continue
        }

        # a new leaf at the latches' centre, tried on each ancestor in turn
        set name clock_lockup_$count
        if {[$block findInst $name] ne "NULL"} {
            error "a cell named $name stands already"
        }
        set x 0
        set y 0
        foreach latch $latches {
            lassign [$latch getLocation] lx ly
            incr x $lx
            incr y $ly
        }
        set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
        $buffer setLocation [expr {$x / [llength $latches]}] [expr {$y / [llength $latches]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach latch $latches {
            set clock [$latch findITerm CLK]
            $clock disconnect
            $clock connect $net
        }
        set best ""
        set best_miss inf
        foreach ancestor $ancestors {
            [$buffer findITerm A] connect $ancestor
            estimate_parasitics -placement
            set target [lockup_slot_mean $tap $scenes]
            set offsets [lmap scene $scenes aim $target {
                expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [lockup_edges $scene $pin] 1}]] / [llength $pins] - $aim}
            }]
            set miss [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset + $lockup_estimate_gap)}}]]
            puts $report [format "    new leaf on %s: %+.1f and %+.1f ps" [$ancestor getName] {*}$offsets]
            if {$miss < $best_miss} {
                set best $ancestor
                set best_miss $miss
            }
            [$buffer findITerm A] disconnect
        }
        set kept_miss [tcl::mathfunc::max {*}[lmap open $opening aim $target {expr {abs($open - $aim + $lockup_estimate_gap)}}]]
        if {$best_miss >= $kept_miss - 1.0} {
            # the old leaf stays
            foreach latch $latches {
                set clock [$latch findITerm CLK]
                $clock disconnect
                $clock connect $leaf
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            puts $report "    old leaf kept"
            continue
        }
        [$buffer findITerm A] connect $best
        puts $report "    $name on [$best getName]"
        incr count
        # a leaf left with no sinks goes
        set sinks 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            }
        }
        if {!$sinks} {
            puts $report "    [$leaf getName] has no sinks left, [$leaf_driver getName] removed"
            odb::dbInst_destroy $leaf_driver
            odb::dbNet_destroy $leaf
        }
    }

    # the latches as they now stand, on placement estimates
    estimate_parasitics -placement
    set targets [dict create]
    dict for {leaf latches} $groups {
        foreach latch $latches {
            set net [[$latch findITerm CLK] getNet]
            lassign [lockup_ancestors $net] ancestors tap
            if {![dict exists $targets $tap]} {
                dict set targets $tap [lockup_slot_mean $tap $scenes]
            }
            set target [dict get $targets $tap]
            set offsets [lmap scene $scenes aim $target {
                expr {[lindex [lockup_edges $scene [$latch getName]/CLK] 1] - $aim}
            }]
            puts $report [format "%s on %s: opens at %+.1f ps (SS) and %+.1f ps (FF) from its slot" [$latch getName] [$net getName] {*}$offsets]
        }
    }
    close $report
    return $count
}
