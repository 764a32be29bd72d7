# threshold swaps and delay cells on a routed database
# A threshold twin has the same outline, pins and metal, so a swap moves nothing and the parasitics read stay true.
# Slacks are the worst over all scenes, in ps.

set threshold_faster {R L L SL}
set threshold_slower {SL L L R}

# the twin of a master in the next flavour of order, or an empty string
proc threshold_twin {master order} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
        return ""
    }
    if {![dict exists $order $flavour]} {
        return ""
    }
    set twin $base[dict get $order $flavour]
    if {![llength [get_lib_cells -quiet */$twin]] || [threshold_barred $twin]} {
        return ""
    }
    return $twin
}

# The kit's barred cells stay barred, but for the delay cells, whose twins take the place of cells that are there.
proc threshold_barred {master} {
    global kit_dont_use
    if {[string match HB*xp67_ASAP7_75t_* $master]} {
        return 0
    }
    foreach pattern $kit_dont_use {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# registers, latches and clock gates keep their flavour: the flops' flavour is fixed by scan, and the others'
# timing checks move with it
proc threshold_swappable {master} {
    return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $master]}]
}

# an end is a register's pin or an output port
proc worst_pin_slack {pin side} {
    set object [get_pins -quiet $pin]
    if {![llength $object]} {
        set object [get_ports $pin]
    }
    return [get_property $object slack_$side]
}

proc worst_scene_slack {side} {
    global signoff_eco_scenes
    set worst 1e30
    foreach scene $signoff_eco_scenes {
        set worst [expr {min($worst, [worst_slack -scene $scene -$side])}]
    }
    return $worst
}

proc instance_outputs {inst} {
    return [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"]
}

# the worst slack on the other side through an instance's outputs
proc instance_slack {inst side} {
    set worst 1e30
    foreach pin [instance_outputs $inst] {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc swap_master {inst master} {
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$master] 0]
}

# data instances of a path end, from its points
proc path_instances {end} {
    set found {}
    foreach point [$end points] {
        set pin [$point pin]
        set inst [get_property $pin instance]
        if {$inst eq ""} {
            continue
        }
        set name [get_full_name $inst]
        if {$name eq "" || [[ord::get_db_block] findInst $name] eq "NULL" || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
            continue
        }
        if {$name ni $found} {
            lappend found $name
        }
    }
    return $found
}

# swaps along the data paths of the ends under target on side (max: setup, faster twins; min: hold, slower twins)
# the other side's target is kept at every swapped cell; TO, if given, limits the ends to these pins
proc threshold_repair {side target other_target rounds {to {}}} {
    global threshold_faster threshold_slower threshold_log
    set other [expr {$side eq "max" ? "min" : "max"}]
    set order [expr {$side eq "max" ? $threshold_faster : $threshold_slower}]
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set limit [expr {[llength $to] ? [list -to $to] : {}}]
        set ends [find_timing_paths {*}$limit -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $target]
        set names {}
        foreach end $ends {
            lappend names [list [$end slack] [get_full_name [$end pin]] [path_instances $end]]
        }
        puts "threshold $side round $round: [llength $names] ends under $target ps"
        if {![llength $names]} {
            break
        }
        set gained 0
        foreach item [lsort -real -index 0 $names] {
            lassign $item - endpoint instances
            foreach inst $instances {
                if {[worst_pin_slack $endpoint $side] >= $target} {
                    break
                }
                set master [get_property [get_cells $inst] ref_name]
                if {![threshold_swappable $master]} {
                    continue
                }
                set twin [threshold_twin $master $order]
                if {$twin eq ""} {
                    continue
                }
                set before [worst_pin_slack $endpoint $side]
                set other_before [instance_slack $inst $other]
                swap_master $inst $twin
                set after [worst_pin_slack $endpoint $side]
                set other_after [instance_slack $inst $other]
                if {$after > $before + 0.05 && $other_after >= min($other_target, $other_before)} {
                    incr swaps
                    incr gained
                    lappend threshold_log [format "%s %s %s -> %s end %s %.1f -> %.1f ps" $side $inst $master $twin $endpoint $before $after]
                } else {
                    swap_master $inst $master
                }
            }
        }
        if {!$gained} {
            break
        }
    }
    return $swaps
}

# a delay cell before the data pin of each register whose hold slack is under target, as long as setup allows;
# returns the new instances
proc hold_cells_at_ends {target setup_target cells rounds} {
    global threshold_log
    set added {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]
        set pins {}
        foreach end $ends {
            set name [get_full_name [$end pin]]
            if {$name ni $pins && [llength [get_pins -quiet $name]]} {
                lappend pins $name
            }
        }
        puts "hold cells round $round: [llength $pins] register ends under $target ps"
        if {![llength $pins]} {
            break
        }
        set gained 0
        foreach pin $pins {
            set before [worst_pin_slack $pin min]
            if {$before >= $target} {
                continue
            }
            set setup_before [worst_pin_slack $pin max]
            set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_pins $pin] instance]]]
            lassign [$inst getLocation] x y
            set units [[ord::get_db_block] getDbUnitsPerMicron]
            foreach cell $cells {
                set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold_eco \
                    -net_name hold_eco_net -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
                set after [worst_pin_slack $pin min]
                set setup_after [worst_pin_slack $pin max]
                set slew [get_property [get_pins $pin] slew_max]
                if {$after > $before && $setup_after >= min($setup_target, $setup_before) && $slew < 250.0} {
                    lappend added [get_full_name $buffer]
                    lappend threshold_log [format "hold %s %s end %s %.1f -> %.1f ps (setup %.1f -> %.1f ps)" \
                        [get_full_name $buffer] $cell $pin $before $after $setup_before $setup_after]
                    incr gained
                    break
                }
                # an empty or unknown name would have every buffer of the design removed
                set name [get_full_name $buffer]
                if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
                    error "hold cell before $pin has no name of its own: '$name'"
                }
                remove_buffers [get_cells $name]
            }
        }
        if {!$gained} {
            break
        }
    }
    return $added
}

# pins over their slew limit, from the timer's report: {pin limit slew}
proc slew_violations {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
            # a driver over its limit is listed with its loads, and a buffer goes before a load
            if {[llength [get_pins -quiet $pin]] && [get_property [get_pins $pin] direction] eq "input"
                    && $pin ni [lmap item $found {lindex $item 0}]} {
                lappend found [list $pin $limit $slew]
            }
        }
    }
    return $found
}

# A pin over its slew limit sits at the end of a long wire, where a larger driver helps little and moves the wire:
# a buffer of the driver's flavour goes midway between driver and pin, kept if the setup slack at the pin's cell stays over its target or
# where it stood; returns the new instances
proc buffer_wires_for_slew {setup_target} {
    global threshold_log
    set block [ord::get_db_block]
    set added {}
    foreach item [slew_violations] {
        lassign $item pin limit slew
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set source [$block findInst [get_full_name [get_property $driver instance]]]
        set sink [$block findInst [get_full_name [get_property [get_pins $pin] instance]]]
        if {$source eq "NULL" || $sink eq "NULL"} {
            continue
        }
        regexp {_(R|L|SL)$} [[$source getMaster] getName] -> flavour
        if {![info exists flavour]} {
            set flavour R
        }
        lassign [$source getLocation] x1 y1
        lassign [$sink getLocation] x2 y2
        set units [$block getDbUnitsPerMicron]
        set middle [list [expr {($x1 + $x2) / 2.0 / $units}] [expr {($y1 + $y2) / 2.0 / $units}]]
        set setup_before [instance_slack [$sink getName] max]
        set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$flavour -load_pins [get_pins $pin] \
            -buffer_name slew_eco -net_name slew_eco_net -location $middle]
        set name [get_full_name $buffer]
        if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
            error "slew buffer before $pin has no name of its own: '$name'"
        }
        if {[instance_slack [$sink getName] max] >= min($setup_target, $setup_before)} {
            lappend added $name
            lappend threshold_log [format "slew %s BUFx4f_ASAP7_75t_%s at %.1f %.1f before %s %.1f ps" $name $flavour {*}$middle $pin $slew]
        } else {
            remove_buffers [get_cells $name]
        }
        unset flavour
    }
    return $added
}
