# latency target of the top's clock taps
# The tiles' port registers are clocked at each tile's pin arrival plus the tile's inner latency from its timing
# model, as the arrival reports count it, and the mean over the tiles is the target at each corner. Each tap's
# registers get whole BUFx4 stages ahead of the tap's leaf, as many as bring their mean arrival nearest the target
# at SS and at FF together. A stage scales between corners as the tile's own buffers do. A lockup latch counts at its
# opening edge, as sign-off counts it (register_arrival).

proc tile_inner_latency {file} {
    set text [read [set channel [open $file]]]
    close $channel
    set values {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[-0-9.e\]+)"
        if {![regexp $pattern $text -> value]} {
            error "$file has no ${kind}_clock_tree_path on core_clk"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

proc midpoint_arrival {scene pin} {
    lassign [clock_pin_arrival $scene core_clk $pin] early late
    expr {($early + $late) / 2}
}

# A lockup latch opens on the falling edge, and sign-off counts its falling arrival less half the period; a register
# counts its rising arrival. The scene names its mode: SCENE is MODE_CORNER.
proc register_arrival {scene pin} {
    global kit_lockup_latch
    if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] ne $kit_lockup_latch} {
        return [midpoint_arrival $scene $pin]
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
    if {![regexp {\(core_clk v\) r [-:]+ f ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        error "no falling arrival of core_clk at $pin in scene $scene: $text"
    }
    set current [sta::cmd_mode_name]
    set_mode $scene
    set half [expr {[get_property [get_clocks core_clk] period] / 2}]
    set_mode $current
    expr {($early + $late) / 2 - $half}
}

# register clock pins below a net, through buffers and clock gates
proc tree_registers {net} {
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
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [$inst getName]/CLK
            }
        }
    }
    return $found
}

proc mean_arrival {scene pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [register_arrival $scene $pin]}]
    }
    expr {$sum / [llength $pins]}
}

proc tiles_target {scene lib} {
    set inner [tile_inner_latency $lib]
    set block [ord::get_db_block]
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sds_tile"} {
            lappend arrivals [expr {[midpoint_arrival $scene [$inst getName]/core_clk] + $inner}]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# a stage ahead of the leaf, at the leaf's place until the ECO legalizes it
proc insert_clock_pad {leaf name} {
    set block [ord::get_db_block]
    set input [[$leaf findITerm A] getNet]
    if {[$block findInst $name] ne "NULL"} {
        error "a cell named $name stands already"
    }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    $pad setLocation {*}[$leaf getLocation]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $leaf setDoNotTouch 0
    $input setDoNotTouch 0
    [$leaf findITerm A] disconnect
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $net
    [$leaf findITerm A] connect $net
    $leaf setDoNotTouch 1
    $input setDoNotTouch 1
    $pad setDoNotTouch 1
    $net setDoNotTouch 1
    return $pad
}

proc remove_clock_pad {pad leaf} {
    set input [[$pad findITerm A] getNet]
    set net [[$pad findITerm Y] getNet]
    foreach object [list $pad $leaf $input $net] {
        $object setDoNotTouch 0
    }
    [$leaf findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    [$leaf findITerm A] connect $input
    $leaf setDoNotTouch 1
    $input setDoNotTouch 1
}

# pads for every tap, from the arrivals at the two scenes; returns the new pads' names
proc latency_target_pads {report_file {prefix clock_pad_}} {
    global views
    set block [ord::get_db_block]
    set scenes {func_SS func_FF}
    set targets [list [tiles_target func_SS $views/sds_tile_SS.lib] [tiles_target func_FF $views/sds_tile_FF.lib]]
    set report [open $report_file w]
    puts $report [format "target: tiles' port registers at %.1f ps (SS) and %.1f ps (FF)" {*}$targets]
    set pads {}
    set count 0
    while {[$block findInst $prefix$count] ne "NULL"} {
        incr count
    }
    foreach net [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
        if {![string match clock_top_tap_* [$net getName]]} {
            continue
        }
        set registers [tree_registers $net]
        if {![llength $registers]} {
            continue
        }
        set leaf [[$net getFirstOutput] getInst]
        set offsets [lmap scene $scenes target $targets {expr {[mean_arrival $scene $registers] - $target}}]

        # one stage gives the delay per stage at each corner
        set pad [insert_clock_pad $leaf $prefix$count]
        set steps [lmap scene $scenes {
            expr {[midpoint_arrival $scene [$pad getName]/Y] - [midpoint_arrival $scene [$pad getName]/A]}
        }]
        set best 0
        set best_miss inf
        for {set stages 0} {$stages <= 8} {incr stages} {
            set miss [tcl::mathfunc::max {*}[lmap offset $offsets step $steps {expr {abs($offset + $stages * $step)}}]]
            if {$miss < $best_miss - 0.5} {
                set best $stages
                set best_miss $miss
            }
        }
        if {$best == 0} {
            remove_clock_pad $pad $leaf
        } else {
            lappend pads [$pad getName]
            incr count
            for {set stage 1} {$stage < $best} {incr stage} {
                lappend pads [[insert_clock_pad $leaf $prefix$count] getName]
                incr count
            }
        }
        puts $report [format "%s: %d registers, %+.1f ps (SS) and %+.1f ps (FF) from the target, stage %.1f and %.1f ps, %d stages, %+.1f and %+.1f ps expected" \
            [$net getName] [llength $registers] {*}$offsets {*}$steps $best \
            [expr {[lindex $offsets 0] + $best * [lindex $steps 0]}] [expr {[lindex $offsets 1] + $best * [lindex $steps 1]}]]
    }
    close $report
    return $pads
}
