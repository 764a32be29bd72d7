# usage: tclsh generate.tcl TOP_CHAINS TILE_CHAINS OUTPUT_DIR

proc fail {message} {
    puts stderr "capture: $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: generate.tcl TOP_CHAINS TILE_CHAINS OUTPUT_DIR"
}
lassign $argv top_file tile_file output_dir

set chain_count 32
set tile_count 8

# segments of one chain file, keyed by direction and index
proc read_segments {file_name directions} {
    if {[catch {open $file_name} channel]} {
        fail "no chain definitions $file_name"
    }
    set segments {}
    set current ""
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^segment (\w+) (\d+) (\S+) (\S+) (\d+) ([01])$} $line -> direction index input output length inverted]} {
            if {$direction ni $directions} {
                fail "$file_name:$line_number: segment direction $direction"
            }
            set current "$direction $index"
            dict set segments $current [dict create input $input output $output length $length inverted $inverted flops {}]
        } elseif {[regexp {^flop (\d+) (\S+) ([01])$} $line -> position instance flop_inverted]} {
            if {$current eq ""} {
                fail "$file_name:$line_number: flop before any segment"
            }
            set flops [dict get $segments $current flops]
            if {$position != [llength $flops] + 1} {
                fail "$file_name:$line_number: flop position $position out of order"
            }
            dict set segments $current flops [linsert $flops end [list $instance $flop_inverted]]
        } elseif {[regexp {^lockup (\S+)$} $line]} {
            continue
        } else {
            fail "$file_name:$line_number: unparsed line: $line"
        }
    }
    close $channel
    dict for {key segment} $segments {
        if {[llength [dict get $segment flops]] != [dict get $segment length]} {
            fail "$file_name: segment $key lists [llength [dict get $segment flops]] flops against its length"
        }
    }
    return $segments
}

set top_segments [read_segments $top_file {north}]
set tile_segments [read_segments $tile_file {down up}]

for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $top_segments "north $index"]} {
        fail "$top_file: no segment north $index"
    }
    foreach key [list "down $index" "up $index"] {
        if {![dict exists $tile_segments $key]} {
            fail "$tile_file: no segment $key"
        }
    }
    if {[dict get $top_segments "north $index" input] ne "g_tile\[0\].u_tile/scan_up_out\[$index\]"
            || [dict get $top_segments "north $index" output] ne "scan_out\[$index\]"} {
        fail "$top_file: chain $index does not end from tile 0 at scan_out"
    }
}

# data on ub_rdata at the launch edge, the capture edge and after it
expr {srand(20261223)}
proc random_word {bits} {
    set word {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        lappend word [expr {int(rand() * 2)}]
    }
    return $word
}
set data_launch [random_word 4096]
set data_capture [random_word 4096]
set data_after [random_word 4096]

# state loaded into one flop; the request pipe holds a load at both
# edges, and the input register starts from random data
proc load_value {tile instance} {
    if {$tile >= 0 && [regexp {^u_reader\.request_pipe\[[01]\]} $instance]} {
        return 1
    }
    if {$tile >= 0 && [regexp {^u_input\.input_data\[} $instance]} {
        return [expr {int(rand() * 2)}]
    }
    return 0
}

# the captured state of a checked flop, or -1
proc capture_value {tile instance} {
    if {$tile >= 0 && [regexp {^u_input\.input_data\[(\d+)\]} $instance -> bit]} {
        return [lindex $::data_capture [expr {512 * $tile + $bit}]]
    }
    return -1
}

# each chain from scan_in: down tiles 0 to 7, up tiles 7 to 0 and the top
# segment. Polarity counts the inversions from scan_in to a
# flop's QN.
set lengths {}
set checked 0
for {set index 0} {$index < $chain_count} {incr index} {
    set parts {}
    for {set tile 0} {$tile < $tile_count} {incr tile} {
        lappend parts [list $tile [dict get $tile_segments "down $index"]]
    }
    for {set tile [expr {$tile_count - 1}]} {$tile >= 0} {incr tile -1} {
        lappend parts [list $tile [dict get $tile_segments "up $index"]]
    }
    lappend parts [list -1 [dict get $top_segments "north $index"]]

    set polarity 0
    set places {}
    foreach part $parts {
        lassign $part tile segment
        foreach flop [dict get $segment flops] {
            lassign $flop instance inverted
            lappend places [list $tile $instance [expr {$polarity ^ $inverted}]]
        }
        set polarity [expr {$polarity ^ [dict get $segment inverted]}]
    }
    set chain_places($index) $places
    set chain_polarity($index) $polarity
    lappend lengths [llength $places]
}
set shifts [tcl::mathfunc::max {*}$lengths]

set reset_stage {rst_pipe_q\[1\]*}
set reset_stages 0

# load: the bit for position p enters at pulse shifts - p + 1. Unload: the
# flop at position p leaves as sample length - p.
for {set index 0} {$index < $chain_count} {incr index} {
    set length [llength $chain_places($index)]
    set load [lrepeat $shifts 0]
    set expect [lrepeat $shifts -]
    set tiles [lrepeat $shifts -]
    set states [lmap place $chain_places($index) {load_value {*}[lrange $place 0 1]}]

    # The tiles' reset stage is not scanned and takes the reset pipe's last
    # flop in the last load pulse, when that flop still holds the bit of its
    # chain successor. The successor is loaded so that this bit is 0, or every
    # tile would reset its request pipe at the launch edge.
    for {set position 0} {$position < $length} {incr position} {
        lassign [lindex $chain_places($index) $position] tile instance polarity
        if {$tile < 0 && [string match $reset_stage $instance]} {
            if {$position + 1 >= $length} {
                fail "$instance ends chain $index"
            }
            lassign [lindex $chain_places($index) $position+1] next_tile next_instance next_polarity
            if {[regexp {request_pipe|input_data} $next_instance]} {
                fail "$next_instance follows $instance on chain $index"
            }
            lset states $position+1 [expr {$polarity ^ $next_polarity}]
            incr reset_stages
        }
    }

    set position 0
    foreach place $chain_places($index) state $states {
        incr position
        lassign $place tile instance polarity
        lappend place_lines "$index $position $tile $instance $polarity $chain_polarity($index) $state"
        lset load [expr {$shifts - $position}] [expr {(1 - $state) ^ $polarity}]
        set captured [capture_value $tile $instance]
        if {$captured >= 0} {
            lset expect [expr {$length - $position}] [expr {(1 - $captured) ^ $polarity ^ $chain_polarity($index)}]
            lset tiles [expr {$length - $position}] $tile
            incr checked
        }
    }
    lappend load_strings "\"[join $load {}]\""
    lappend expect_strings "\"[join $expect {}]\""
    lappend tile_strings "\"[join $tiles {}]\""
}
if {$reset_stages != 1} {
    fail "$reset_stages flops named $reset_stage on the chains, expected 1"
}
if {$checked != 512 * $tile_count} {
    fail "$checked input register flops found on the chains, expected [expr {512 * $tile_count}]"
}

proc hex_word {bits} {
    set text ""
    for {set nibble [expr {[llength $bits] / 4 - 1}]} {$nibble >= 0} {incr nibble -1} {
        set value 0
        for {set bit 3} {$bit >= 0} {incr bit -1} {
            set value [expr {2 * $value + [lindex $bits [expr {4 * $nibble + $bit}]]}]
        }
        append text [format %x $value]
    }
    return "4096'h$text"
}

file mkdir $output_dir
set channel [open $output_dir/places.txt w]
puts $channel [join $place_lines \n]
close $channel

set channel [open $output_dir/pattern.svh w]
puts $channel "localparam int CHAINS = $chain_count;"
puts $channel "localparam int SHIFTS = $shifts;"
puts $channel "localparam int CHECKED = $checked;"
puts $channel "localparam logic \[4095:0\] DATA_LAUNCH = [hex_word $data_launch];"
puts $channel "localparam logic \[4095:0\] DATA_CAPTURE = [hex_word $data_capture];"
puts $channel "localparam logic \[4095:0\] DATA_AFTER = [hex_word $data_after];"
puts $channel "localparam string LOAD \[CHAINS\] = '{[join $load_strings ",\n    "]};"
puts $channel "localparam string EXPECT \[CHAINS\] = '{[join $expect_strings ",\n    "]};"
puts $channel "localparam string TILE \[CHAINS\] = '{[join $tile_strings ",\n    "]};"
close $channel
puts "capture: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to $shifts flops, $checked input register flops checked"
