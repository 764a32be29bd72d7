# derates that the model constraints leave out
proc model_derates {sdc_lines} {
    set early {}
    set late {}
    foreach line $sdc_lines {
        if {![regexp {^\s*set_timing_derate\s} $line] || [string match *get_lib_cells* $line]} {
            continue
        }
        if {[regexp -- {-early\s+([0-9.]+)} $line -> value]} {
            lappend early $value
        }
        if {[regexp -- {-late\s+([0-9.]+)} $line -> value]} {
            lappend late $value
        }
    }
    set early [lsort -unique -real $early]
    set late [lsort -unique -real $late]
    if {[llength $early] != 1 || [llength $late] != 1} {
        error "model margin: expected one early and one late derate, found early {$early} late {$late}"
    }
    return [list $early $late]
}

# inner data path and capture clock of a port's worst check, in ps
# A check against a delay that ignores clock latency (set_max_delay) has no
# capture clock path, and counts its data path alone.
proc span_of {text section} {
    set first [string first "\"$section\": \[" $text]
    if {$first < 0} {
        return {}
    }
    set last -1
    foreach next {target_clock target_clock_path data_arrival_time} {
        set found [string first "\"$next\":" $text [expr {$first + 1}]]
        if {$found > $first && ($last < 0 || $found < $last)} {
            set last $found
        }
    }
    if {$last < 0} {
        error "model margin: unreadable $section"
    }
    set arrivals [regexp -all -inline {"arrival": ([-+0-9.eE]+)} [string range $text $first $last]]
    if {[llength $arrivals] < 4} {
        return {}
    }
    expr {([lindex $arrivals end] - [lindex $arrivals 1]) * 1e12}
}

proc port_check_paths {port path_delay} {
    with_output_to_variable text {
        report_checks -from $port -path_delay $path_delay -format json
    }
    if {![string match {*"source_path"*} $text]} {
        return {}
    }
    set data [span_of $text source_path]
    if {$data eq ""} {
        error "model margin: no data path in the report of [get_full_name $port]"
    }
    set clock [span_of $text target_clock_path]
    if {$clock eq ""} {
        set clock 0.0
    }
    return [list $data $clock]
}

# Restore the on-chip derates in the model's input checks. The next level
# derates only the model's delay arcs, while a setup or hold arc holds the
# block's own clock insertion and input path. Each check grows by the
# derated share of the two, from the port's worst path.
proc add_model_margins {lib_file sdc_lines report_file} {
    lassign [model_derates $sdc_lines] early late
    set slow [expr {$late - 1.0}]
    set fast [expr {1.0 - $early}]

    set report [open $report_file w]
    puts $report [format "%-28s %9s %9s %9s %9s %9s %9s" port setup_d setup_c setup_ps hold_d hold_c hold_ps]
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        set row [list $name]
        set paths [port_check_paths $port max]
        if {[llength $paths]} {
            lassign $paths data clock
            set margin(setup,$name) [expr {$slow * $data + $fast * $clock}]
            lappend row [format %.2f $data] [format %.2f $clock] [format %.2f $margin(setup,$name)]
        } else {
            lappend row - - -
        }
        set paths [port_check_paths $port min]
        if {[llength $paths]} {
            lassign $paths data clock
            set margin(hold,$name) [expr {$fast * $data + $slow * $clock}]
            lappend row [format %.2f $data] [format %.2f $clock] [format %.2f $margin(hold,$name)]
        } else {
            lappend row - - -
        }
        if {[info exists margin(setup,$name)] || [info exists margin(hold,$name)]} {
            puts $report [format "%-28s %9s %9s %9s %9s %9s %9s" {*}$row]
        }
    }

    set source [open $lib_file]
    set lines [split [read $source] \n]
    close $source
    if {![string match {*time_unit : "1ps"*} [join [lrange $lines 0 60] \n]]} {
        error "model margin: $lib_file does not give its times in ps"
    }

    set pin ""
    set check ""
    set in_values 0
    set changed {}
    set result {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set check ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set check ""
        } elseif {[regexp {timing_type : (setup|hold)_(rising|falling)\s*;} $line -> check]} {
            if {![info exists margin($check,$pin)]} {
                error "model margin: $pin has a $check arc and no path from the port"
            }
            dict set changed $pin 1
        }
        if {$check ne "" && [regexp {^\s*values\(} $line]} {
            set in_values 1
        }
        if {$in_values} {
            set edited ""
            set rest $line
            while {[regexp -indices {"([^"]*)"} $rest -> quoted]} {
                lassign $quoted first last
                append edited [string range $rest 0 [expr {$first - 1}]]
                set numbers {}
                foreach value [split [string range $rest $first $last] ,] {
                    lappend numbers [format %.2f [expr {$value + $margin($check,$pin)}]]
                }
                append edited [join $numbers ,]
                set rest [string range $rest [expr {$last + 1}] end]
            }
            set line "$edited$rest"
            if {[string match *)\;* $line]} {
                set in_values 0
            }
        }
        lappend result $line
    }

    set channel [open $lib_file w]
    puts -nonewline $channel [join $result \n]
    close $channel
    puts $report "ports with check arcs: [dict size $changed], derates early $early late $late"
    close $report
    return [dict size $changed]
}
