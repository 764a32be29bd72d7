# timing of the top as sign-off reads it
# The router's own reading of the routed top differs from sign-off's in three ways: its extraction reads the clock
# trunk up to 40 ps faster, its sessions hold every scene at once and so choose other reference registers for the
# port budgets, and it counts a delay from a reference pin from the pin's early arrival with credit for the clock
# path that the pin shares with the register at the other end. Sign-off takes the late arrival for -max delays, the
# early one for -min delays, and gives no credit. Here the SPEF and the reference registers come from a sign-off run
# of the same layout, each mode at each corner is a mode of its own, and each delay with a reference pin is set as a
# delay from the clock's edge with the pin's arrival added.

# {clock pin} of the reference pins in a constraints file that sign-off wrote
proc signoff_reference_pins {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set found {}
    foreach {all clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        if {[dict exists $found $clock] && [dict get $found $clock] ne $pin} {
            error "$file gives $clock two reference pins: [dict get $found $clock] and $pin"
        }
        dict set found $clock $pin
    }
    if {![dict size $found]} {
        error "$file has no port delay with a reference pin"
    }
    return $found
}

# early and late arrival of the clock's rising edge at a pin, in the scene
proc clock_pin_arrival {scene clock pin} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin in scene $scene: $text"
    }
    return [list $early $late]
}

# The port delays with a reference pin, kept while the constraints are read, and set once every mode is read.
proc signoff_view_port_delay {command args} {
    global signoff_view_mode signoff_view_delays
    if {[lsearch -exact $args -reference_pin] < 0} {
        return [uplevel 1 [list ::signoff_view_$command {*}$args]]
    }
    lappend signoff_view_delays [list $signoff_view_mode $command $args]
}

proc signoff_view_at_mean_arrival {clock} {
    global signoff_view_mode signoff_view_references
    set references [dict get $signoff_view_references $signoff_view_mode]
    if {![dict exists $references $clock]} {
        error "sign-off's constraints of $signoff_view_mode give $clock no reference pin"
    }
    return [list -clock $clock -reference_pin [get_pins [dict get $references $clock]]]
}

# The helper that the constraints source defines at_mean_arrival; it is replaced after each source.
proc signoff_view_source {args} {
    set result [uplevel 1 [list ::signoff_view_source_file {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} { signoff_view_at_mean_arrival $clock }
    }
    return $result
}

# Reads the layout's timing as sign-off does: its SPEF, and each mode at each corner with sign-off's reference
# registers, from the sign-off run in view (a folder with parasitics/SS.spef and timing/MODE/CORNER/effective.sdc).
proc read_signoff_view {view modes corners} {
    global views macro_lib signoff_view_mode signoff_view_delays signoff_view_references
    set spef $view/parasitics/SS.spef
    foreach corner $corners {
        if {![file exists $view/parasitics/$corner.spef]} {
            error "sign-off run $view has no parasitics for $corner"
        }
        if {$corner ne "SS"} {
            foreach lib [kit_libs $corner] {
                read_liberty $lib
            }
            read_liberty $views/sds_tile_$corner.lib
        }
    }
    set signoff_view_references {}
    foreach mode $modes {
        foreach corner $corners {
            set sdc $view/timing/$mode/$corner/effective.sdc
            if {![file exists $sdc]} {
                error "sign-off run $view has no constraints for $mode at $corner"
            }
            dict set signoff_view_references ${mode}_$corner [signoff_reference_pins $sdc]
            set_mode ${mode}_$corner
        }
    }
    foreach mode $modes {
        foreach corner $corners {
            set libs [concat [kit_libs $corner] $views/sds_tile_$corner.lib $macro_lib]
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libs
        }
    }
    # The SPEF is the same at every corner: sign-off extracts one set of wires with one rules file.
    foreach corner $corners {
        if {[catch {exec cmp -s $spef $view/parasitics/$corner.spef}]} {
            error "sign-off run $view has other parasitics at $corner than at SS"
        }
    }
    read_spef $spef

    rename ::source ::signoff_view_source_file
    rename ::signoff_view_source ::source
    rename ::set_input_delay ::signoff_view_set_input_delay
    rename ::set_output_delay ::signoff_view_set_output_delay
    proc ::set_input_delay {args} { signoff_view_port_delay set_input_delay {*}$args }
    proc ::set_output_delay {args} { signoff_view_port_delay set_output_delay {*}$args }
    set signoff_view_delays {}
    set failed [catch {
        foreach mode $modes {
            foreach corner $corners {
                set signoff_view_mode ${mode}_$corner
                read_sdc -mode ${mode}_$corner constraints/sds/$mode.sdc
                set_mode ${mode}_$corner
                foreach clock [all_clocks] {
                    if {![get_property $clock is_virtual]} {
                        set_propagated_clock $clock
                    }
                }
            }
        }
    } error]
    rename ::set_input_delay {}
    rename ::set_output_delay {}
    rename ::signoff_view_set_input_delay ::set_input_delay
    rename ::signoff_view_set_output_delay ::set_output_delay
    rename ::source ::signoff_view_source
    rename ::signoff_view_source_file ::source
    if {$failed} {
        error $error
    }
    read_spef $spef

    # each delay with a reference pin, as a delay from the clock's edge
    set arrivals {}
    set count 0
    foreach entry $signoff_view_delays {
        lassign $entry mode command words
        set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
        set at [lsearch -exact $words -reference_pin]
        set pin [get_property [lindex $words $at+1] full_name]
        set words [lreplace $words $at $at+1]
        if {![dict exists $arrivals $mode $pin]} {
            dict set arrivals $mode $pin [clock_pin_arrival $mode $clock $pin]
        }
        lassign [dict get $arrivals $mode $pin] early late
        set sides {}
        if {"-max" in $words} { lappend sides max }
        if {"-min" in $words} { lappend sides min }
        if {![llength $sides]} { set sides {max min} }
        set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
        # the delay is the one number among the words that is no option's value
        set value_at -1
        for {set i 0} {$i < [llength $words]} {incr i} {
            set word [lindex $words $i]
            if {$word eq "-clock"} { incr i; continue }
            if {[string is double -strict $word]} { set value_at $i; break }
        }
        if {$value_at < 0} {
            error "no delay value in $command $words"
        }
        set delay [lindex $words $value_at]
        set_mode $mode
        foreach side $sides {
            set arrival [expr {$side eq "max" ? $late : $early}]
            # an input's data leave the arrival plus the delay; an output's data are due at the arrival less it
            set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
            $command {*}[lreplace $words $value_at $value_at $value] -$side
            incr count
        }
    }
    puts "signoff view: [llength $signoff_view_delays] port delays with a reference pin set as $count delays from the clock's edge"
    dict for {mode pins} $arrivals {
        dict for {pin times} $pins {
            puts [format "signoff view: %-12s reference %s early %.1f late %.1f ps" $mode $pin {*}$times]
        }
    }
}
