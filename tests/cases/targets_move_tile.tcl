# usage: tclsh targets_move_tile.tcl DEF TILE DY_UM OUTPUT

lassign $argv def_file tile dy output_file
set channel [open $def_file]
set text [read $channel]
close $channel

set units 1000
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
set pattern "(- g_tile\\\\\\\[$tile\\\\\\\]\\.u_tile sds_tile \\+ (?:FIXED|PLACED) \\( )(\\d+) (-?\\d+)( \\))"
if {![regexp $pattern $text whole head x y tail]} {
    puts stderr "targets_move_tile: no tile $tile in $def_file"
    exit 1
}
set moved "$head$x [expr {$y + round($dy * $units)}]$tail"
set text [string map [list $whole $moved] $text]

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "targets_move_tile: tile $tile moved by $dy um"
