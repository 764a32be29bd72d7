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
read_sdc $sdc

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

# slack
set channel [open $report w]
puts $channel "mode $mode corner $corner"
puts $channel "netlists $top_netlist $tile_netlist"
puts $channel "parasitics [expr {$top_spef eq "none" ? "none" : "$top_spef $tile_spef"}]"
puts $channel "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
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
