# larger drives on the last paths from input ports
# Threshold swaps leave a path from an input port short of the input-port margin where its cells are already
# SLVT. On the layouts of the flow of 571c96b two such paths ran from dma_valid into the DMA skid buffer's clock
# gates (u_fifo.g_skid[*].g_slice[*].u_gate.u_icg/ENA), +4.7 ps in the top's sign-off and -2.0 ps flat. Each gate on
# such a path gets the next larger drive of its own kind and flavour, one after another, kept where the end's setup
# slack rises and the hold slack at the gate's loads stays over the hold target (or where it stood); port buffers,
# delay cells, registers and clock gates are left as they are. Returns the resized instances, which the pass places
# and routes again with its clock stages.

proc input_sizing_drive {whole fraction} {
    expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0.0 : double("0.[string range $fraction 1 end]"))}
}

proc input_sizing_twins {master} {
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d*)(p\d+)?f?_ASAP7_75t_(L|R|SL)$} $master -> kind whole fraction flavour]} {
        return {}
    }
    if {[regexp {^(HB|ICG|SDF|DFF|DHL|DLL|TAP|TIE|FILL|DECAP)} $kind]} {
        return {}
    }
    set drive [input_sizing_drive $whole $fraction]
    set twins {}
    foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {[regexp "^${kind}x(\\d*)(p\\d+)?f?_ASAP7_75t_${flavour}\$" $name -> other_whole other_fraction]} {
            set other [input_sizing_drive $other_whole $other_fraction]
            if {$other > $drive} {
                lappend twins [list $other $name]
            }
        }
    }
    return [lmap item [lsort -real -index 0 -unique $twins] {lindex $item 1}]
}

proc input_sizing_loads {inst} {
    set loads {}
    foreach output [instance_outputs $inst] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
            lappend loads [get_full_name $pin]
        }
    }
    return $loads
}

proc input_path_sizes {report_file setup_target hold_target margin} {
    set report [open $report_file w]
    set ends [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$setup_target + $margin}]]
    puts $report "input sizing: [llength $ends] setup ends from input ports under [expr {$setup_target + $margin}] ps"
    set sized {}
    foreach end $ends {
        set endpoint [get_full_name [$end pin]]
        foreach inst [path_instances $end] {
            if {[worst_pin_slack $endpoint max] >= $setup_target + $margin} {
                break
            }
            if {[regexp {^(input|output)\d+$} $inst]} {
                continue
            }
            set master [get_property [get_cells $inst] ref_name]
            set loads [input_sizing_loads $inst]
            set hold_before [lmap pin $loads {worst_pin_slack $pin min}]
            foreach twin [input_sizing_twins $master] {
                set before [worst_pin_slack $endpoint max]
                swap_master $inst $twin
                set after [worst_pin_slack $endpoint max]
                set hold_kept 1
                foreach pin $loads previous $hold_before {
                    if {[worst_pin_slack $pin min] < min($hold_target, $previous)} {
                        set hold_kept 0
                    }
                }
                if {$after > $before + 0.05 && $hold_kept} {
                    puts $report [format "%s %s -> %s end %s %.1f -> %.1f ps" $inst $master $twin $endpoint $before $after]
                    set master $twin
                    if {$inst ni $sized} {
                        lappend sized $inst
                    }
                } else {
                    swap_master $inst $master
                    break
                }
            }
        }
        puts $report [format "end %s now %.1f ps" $endpoint [worst_pin_slack $endpoint max]]
    }
    close $report
    return $sized
}
