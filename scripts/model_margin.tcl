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

# inner clock and data path of a port's worst check, in ps
proc port_check_paths {port path_delay} {
    with_output_to_variable text {
        report_checks -from $port -path_delay $path_delay -format json
    }
    if {![string match *target_clock_path* $text]} {
        return {}
    }
    foreach {section next} {source_path target_clock target_clock_path data_arrival_time} {
        set first [string first "\"$section\": \[" $text]
        set last [string first "\"$next\":" $text]
        if {$first < 0 || $last < $first} {
            error "model margin: no $section in the report of [get_full_name $port]"
        }
        set arrivals [regexp -all -inline {"arrival": ([-+0-9.eE]+)} [string range $text $first $last]]
        if {[llength $arrivals] < 4} {
            error "model margin: short $section in the report of [get_full_name $port]"
        }
        set span($section) [expr {([lindex $arrivals end] - [lindex $arrivals 1]) * 1e12}]
    }
    return [list $span(source_path) $span(target_clock_path)]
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
        set setup_paths [port_check_paths $port max]
        set hold_paths [port_check_paths $port min]
        if {$setup_paths eq {} || $hold_paths eq {}} {
            continue
        }
        lassign $setup_paths setup_data setup_clock
        lassign $hold_paths hold_data hold_clock
        set margin(setup,$name) [expr {$slow * $setup_data + $fast * $setup_clock}]
        set margin(hold,$name) [expr {$fast * $hold_data + $slow * $hold_clock}]
        puts $report [format "%-28s %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $name \
            $setup_data $setup_clock $margin(setup,$name) $hold_data $hold_clock $margin(hold,$name)]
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
