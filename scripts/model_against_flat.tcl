source flow/common/kit.tcl

proc compare_fail {message} {
    puts "MODEL FAIL $message"
    exit 1
}

proc setting {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        compare_fail "$variable is not set"
    }
    return $::env($variable)
}

proc input_file {variable} {
    set path [setting $variable]
    if {![file readable $path]} {
        compare_fail "$variable: no file $path"
    }
    return $path
}

set reading [setting MODEL_READING]
set corner [setting MODEL_CORNER]
set top_netlist [input_file MODEL_TOP_NETLIST]
set report [setting MODEL_REPORT]

foreach lib [kit_libs $corner] {
    read_liberty $lib
}

# the block flat, or its model under a parent that only wires its ports out
if {$reading eq "flat"} {
    set tile_netlist [input_file MODEL_TILE_NETLIST]
    set top_spef [input_file MODEL_TOP_SPEF]
    set tile_spef [input_file MODEL_TILE_SPEF]
    read_liberty $kit_lib_dir/fakeram7_256x256.lib
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design sds
    read_spef $top_spef
    foreach tile [get_cells -filter "ref_name == sds_tile" *] {
        read_spef -path [get_full_name $tile] $tile_spef
    }
} elseif {$reading eq "model"} {
    read_liberty [input_file MODEL_LIB]
    set source [open $top_netlist]
    set declarations {}
    set names {}
    set in_header 0
    while {[gets $source line] >= 0} {
        if {[regexp {^module sds\M} $line]} {
            set in_header 1
        } elseif {$in_header && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "$direction $range$name;"
            lappend names $name
        } elseif {$in_header && [regexp {^\s*(wire|reg|assign|[A-Za-z_]\w*\s+[\\A-Za-z_])} $line]} {
            break
        }
    }
    close $source
    if {[llength $names] < 10} {
        compare_fail "only [llength $names] port declarations read from $top_netlist"
    }
    set wrapper [file rootname $report]_parent.v
    set channel [open $wrapper w]
    puts $channel "module sds_parent ([join $names {, }]);"
    foreach declaration $declarations {
        puts $channel "  $declaration"
    }
    puts $channel "  sds u_sds ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design sds_parent
} else {
    compare_fail "MODEL_READING is $reading, not flat or model"
}

# the same constraints at the block's ports in both readings: its clocks and
# derates, zero input delays, and its exceptions from ports
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$reading eq "flat"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]
    set_case_analysis 1 [get_pins scan_en_top_q*/QN]
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

set core_inputs [get_ports {instr_valid instr_data* dma_valid dma_data* ub_rdata* scan_in*}]
set ring_inputs [get_ports {ring_in_valid ring_in_head ring_in_data* ring_out_ready}]
set tap_inputs [get_ports {tms tdi}]
set_input_delay 0 -clock core_clk $core_inputs
set_input_delay 0 -clock ring_clk $ring_inputs
set_input_delay 0 -clock tck $tap_inputs
set_multicycle_path -setup 2 -from [get_ports scan_in*]
set_multicycle_path -hold 1 -from [get_ports scan_in*]

# worst setup and hold slack from each input port
set channel [open $report w]
puts $channel "reading $reading corner $corner"
set measured 0
foreach port [concat $core_inputs $ring_inputs $tap_inputs] {
    set name [get_full_name $port]
    set slacks {}
    foreach kind {max min} {
        set ends [find_timing_paths -from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            lappend slacks [format %.1f [get_property [lindex $ends 0] slack]]
        } else {
            lappend slacks -
        }
    }
    puts $channel "port $name setup [lindex $slacks 0] hold [lindex $slacks 1]"
    incr measured
}
puts $channel "ports $measured"
puts $channel "end of report"
close $channel
