lassign $argv top sources netlist stages work removed_ports constants clocks held_pins

source flow/common/kit.tcl

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below
set work [file normalize $work]
set sources [lmap source $sources {file normalize $source}]
set netlist [file normalize $netlist]
set stages [file normalize $stages]
file delete -force $work
file mkdir $work/in
cd $work

# reference from the RTL, without the ports that scan insertion rewires
set ref_args [list --top $top -o in/ref.v]
foreach port $removed_ports {
    lappend ref_args --remove-port $port
}
foreach lib [kit_libs SS] {
    lappend ref_args --lib $lib
}
exec gatesyn ref {*}$ref_args {*}$sources > ref.log 2>@1

# the netlist keeps the removed outputs as inner wires
set text [read [set channel [open $netlist]]]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> header]} {
    error "no module $top in $netlist"
}
set ports [lmap port [split [string range $text {*}$header] ,] {string trim $port}]
set kept [lmap port $ports {expr {$port in $removed_ports ? [continue] : $port}}]
set text [string replace $text {*}$header [join $kept ",\n    "]]
foreach port $removed_ports {
    if {![regsub "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
        error "no output $port in $netlist"
    }
}

# pins of inserted cells held as in functional mode, such as the scan
# enable of every scan flop
foreach {cell pin value} $held_pins {
    set pattern "(\\m$cell\\w*\\s+\\S+\\s*\\(\[^;\]*\\.$pin\\()\[^)\]*\\)"
    if {![regsub -all $pattern $text "\\1 1'b$value)" text]} {
        error "no $cell*/$pin in $netlist"
    }
}
set channel [open in/net.v w]
puts -nonewline $channel $text
close $channel

file copy $stages in/stages

set constant_map [join [lmap {name value} $constants {format "%s: %s" $name $value}] ", "]
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib [kit_libs SS] {format '%s' $lib}] {, }]\]"
puts $job "mode: settled"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {format '%s' $clock}] {, }]\]"
puts $job "constants: {$constant_map}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# only exit 0 is a proof
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@1} message]} {
    puts stderr "equivalence not proved: $message"
    exit 1
}
