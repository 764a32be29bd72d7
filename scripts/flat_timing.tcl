source flow/common/kit.tcl

proc flat_fail {message} {
    puts "FLAT FAIL $message"
    exit 1
}

proc setting {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        flat_fail "$variable is not set"
    }
    return $::env($variable)
}

proc input_file {variable} {
    set path [setting $variable]
    if {$path ne "none" && ![file readable $path]} {
        flat_fail "$variable: no file $path"
    }
    return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [input_file FLAT_TOP_NETLIST]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set tile_spef [input_file FLAT_TILE_SPEF]
set report [setting FLAT_REPORT]
set sdc constraints/sds/$mode.sdc
if {![file readable $sdc]} {
    flat_fail "no constraints for mode $mode"
}
if {($top_spef eq "none") != ($tile_spef eq "none")} {
    flat_fail "parasitics for one level only"
}

# libraries and both levels
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_liberty $kit_lib_dir/fakeram7_256x256.lib
read_verilog $tile_netlist
read_verilog $top_netlist
link_design sds

set tiles [lsort [lmap cell [get_cells -filter "ref_name == sds_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
    flat_fail "[llength $tiles] tile instances linked"
}

# parasitics, each tile's under its instance
if {$top_spef ne "none"} {
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}

# the constraints count port budgets from the mean clock arrival only once
# the tree is built, and the clocks are propagated from then on
set ::clock_tree_built [expr {$top_spef ne "none"}]

# Port delays with a reference pin are read as sign-off reads them: from the pin's late arrival for -max and its
# early arrival for -min, with no credit for the clock path that the pin shares with the register at the other end.
# OpenSTA's own reading takes the early arrival and gives that credit: on the layouts of the flow of 84009f3 it put
# the flat dma_ready 71.8 ps below the top's sign-off (+38.9 ps), as the early arrival of a tile register in place of
# the late one of a top register (112.4 ps) less 40.5 ps of credit. Each such delay is
# kept while the constraints are read, and set once the clocks are propagated, as a delay from the clock's edge with
# the pin's arrival added.
set reference_delays {}
proc flat_port_delay {command words} {
    if {[lsearch -exact $words -reference_pin] < 0} {
        return [uplevel 2 [list ::flat_$command {*}$words]]
    }
    lappend ::reference_delays [list $command $words]
}
rename set_input_delay flat_set_input_delay
rename set_output_delay flat_set_output_delay
proc set_input_delay {args} { flat_port_delay set_input_delay $args }
proc set_output_delay {args} { flat_port_delay set_output_delay $args }
set failed [catch {read_sdc $sdc} error]
rename set_input_delay {}
rename set_output_delay {}
rename flat_set_input_delay set_input_delay
rename flat_set_output_delay set_output_delay
if {$failed} {
    flat_fail "constraints: $error"
}

# Each tile holds its own second scan-enable stage at 0 in every mode but
# shift, as its own constraints do. The flop has only QN.
if {$mode ne "shift"} {
    foreach tile $tiles {
        set stage [get_pins -quiet $tile/scan_en_q*/QN]
        if {[llength $stage] != 1} {
            flat_fail "$tile: no scan_en_q stage"
        }
        set_case_analysis 1 $stage
    }
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# early and late arrival of the clock's rising edge at a pin
proc edge_arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        flat_fail "no rising arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}

set references {}
set reference_count 0
foreach entry $reference_delays {
    lassign $entry command words
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set at [lsearch -exact $words -reference_pin]
    set pin [lindex $words $at+1]
    set pin_name [get_full_name $pin]
    set words [lreplace $words $at $at+1]
    if {![dict exists $references $clock $pin_name]} {
        dict set references $clock $pin_name [edge_arrival $clock $pin]
    }
    lassign [dict get $references $clock $pin_name] early late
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
        flat_fail "no delay value in $command $words"
    }
    set delay [lindex $words $value_at]
    foreach side $sides {
        set arrival [expr {$side eq "max" ? $late : $early}]
        # an input's data leave at the arrival plus the delay; an output's data are due at the arrival less it
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        $command {*}[lreplace $words $value_at $value_at $value] -$side
        incr reference_count
    }
}

# slack
set channel [open $report w]
puts $channel "mode $mode corner $corner"
puts $channel "netlists $top_netlist $tile_netlist"
puts $channel "parasitics [expr {$top_spef eq "none" ? "none" : "$top_spef $tile_spef"}]"
puts $channel "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
if {$::clock_tree_built && ![dict size $references]} {
    flat_fail "no port delay with a reference pin once the clocks are propagated"
}
dict for {clock pins} $references {
    dict for {pin times} $pins {
        puts $channel [format "port budgets %s from %s early %.1f late %.1f" $clock $pin {*}$times]
    }
}
puts $channel "port budgets read as sign-off reads them: [llength $reference_delays] delays with a reference pin, set as $reference_count delays from the clock's edge"
puts $channel [format "setup worst %.1f tns %.1f" [worst_slack -max] [total_negative_slack -max]]
puts $channel [format "hold worst %.1f tns %.1f" [worst_slack -min] [total_negative_slack -min]]

# register to register, apart from the port budgets
proc register_slack {kind} {
    set worst ""
    foreach path [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $kind -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        flat_fail "no register to register $kind path"
    }
    return $worst
}
puts $channel [format "register paths setup worst %.1f hold worst %.1f" [register_slack max] [register_slack min]]
close $channel

# registers on port paths, by clock
set port_groups {
    core_clk {instr_* dma_* ub_* row_* wl_*}
    ring_clk {ring_in_* ring_out_*}
    tck {tms tdi tdo}
}

proc clock_arrival {pin clock} {
    set head "($clock ^) r "
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

set channel [open $report a]
dict for {clock patterns} $port_groups {
    if {$mode eq "capture" || $mode eq "shift"} {
        if {$clock eq "ring_clk"} {
            continue
        }
    }
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    set pins {}
    if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    # Integrated clock gates sit above their registers in the tree, and their enables are timed as gating checks,
    # so they are no port registers.
    set registers {}
    foreach pin $pins {
        if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1
                && ![string match ICG* [get_property $cell ref_name]]} {
            lappend registers [get_full_name $cell]
        }
    }
    if {!$::clock_tree_built} {
        puts $channel "port registers $clock count [llength [lsort -unique $registers]] skew unmeasured with ideal clocks"
        continue
    }
    set arrivals {}
    set top_count 0
    foreach name [lsort -unique $registers] {
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $clock_pin] != 1} {
            continue
        }
        set arrival [clock_arrival $clock_pin $clock]
        if {$arrival eq ""} {
            continue
        }
        dict set arrivals $name $arrival
        if {![string match g_tile* $name]} {
            incr top_count
        }
    }
    if {![dict size $arrivals]} {
        flat_fail "no port registers of $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set early [expr {[tcl::mathfunc::min {*}[dict values $arrivals]] - $mean}]
    set late [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $mean}]
    puts $channel [format "port registers %s count %d top %d tiles %d mean %.1f early %.1f late %.1f skew %.1f" \
        $clock [dict size $arrivals] $top_count [expr {[dict size $arrivals] - $top_count}] $mean $early $late \
        [expr {max(-$early, $late)}]]
}

puts $channel "worst setup paths"
close $channel
report_checks -path_delay max -group_path_count 3 -format end >> $report
set channel [open $report a]
puts $channel "worst hold paths"
close $channel
report_checks -path_delay min -group_path_count 3 -format end >> $report
set channel [open $report a]
puts $channel "end of report"
close $channel
