# usage: tclsh check.tcl LOG EXIT_STATUS CASE rtl|netlist

if {[llength $argv] != 4} {
    puts stderr "usage: check.tcl LOG EXIT_STATUS CASE rtl|netlist"
    exit 2
}
lassign $argv log_file exit_status case_name mode

set minimum_cycles 500
set ports {
    instr_ready dma_ready ub_req row_valid row_swap wl_valid wl_last wl_fp8
    ring_in_ready ring_out_valid ring_out_head tdo
}
set probes {bist_req bist_mask bist_ack bist_select bist_status mem_ce mem_we}
set watched $ports
if {$mode eq "rtl"} {
    lappend watched {*}$probes
} elseif {$mode ne "netlist"} {
    puts stderr "fourstate: mode must be rtl or netlist, not $mode"
    exit 2
}

set problems {}
if {$exit_status != 0} {
    lappend problems "the simulator exited with $exit_status"
}

set lines {}
if {[catch {open $log_file} channel]} {
    lappend problems "no log $log_file"
} else {
    foreach line [split [read $channel] \n] {
        if {[string match "FOURSTATE *" $line]} {
            lappend lines $line
        }
    }
    close $channel
}

# report lines the bench must have written
foreach line $lines {
    if {[regexp {^FOURSTATE (unknown|late|drop|FAIL)\M} $line]} {
        lappend problems $line
    }
}

proc require {pattern description} {
    global lines problems
    if {[lsearch -regexp $lines $pattern] < 0} {
        lappend problems "missing: $description"
        return 0
    }
    return 1
}

require "^FOURSTATE case $case_name\$" "case $case_name"
require {^FOURSTATE start .* unknown before reset$} "start in an unknown state"
foreach name $watched {
    if {[require "^FOURSTATE known $name \\d+ cycles\$" "$name known"]} {
        set line [lindex $lines [lsearch -regexp $lines "^FOURSTATE known $name "]]
        regexp {(\d+) cycles$} $line -> cycles
        if {$cycles < $minimum_cycles} {
            lappend problems "$name checked for $cycles cycles, fewer than $minimum_cycles"
        }
    }
}
foreach name {instr_ready dma_ready ring_in_ready} {
    require "^FOURSTATE rise $name \[1-6\] cycles after its reset\$" "$name high within 6 cycles of its reset"
}
require {^FOURSTATE held instr_ready dma_ready$} "readies held"
require {^FOURSTATE macros 16 accesses 0$} "no access to any of the 16 macros"
if {[lindex $lines end] ne "FOURSTATE PASS"} {
    lappend problems "missing: FOURSTATE PASS as the last report line"
}

if {$problems ne {}} {
    puts "fourstate $case_name: FAIL"
    foreach problem $problems {
        puts "  $problem"
    }
    exit 1
}
puts "fourstate $case_name: pass, [llength $watched] signals known"
