# usage: tclsh targets_flip_macro.tcl DEF GROUP MEMBER ORIENTATION OUTPUT

lassign $argv def_file group member orientation output_file
set channel [open $def_file]
set text [read $channel]
close $channel

set pattern "(- u_fifo\\.g_group\\\\\\\[$group\\\\\\\]\\.g_macro\\\\\\\[$member\\\\\\\]\\.\\S+ fakeram7_256x256 \\+ (?:FIXED|PLACED) \\( -?\\d+ -?\\d+ \\) )(\\S+)( ;)"
if {![regexp $pattern $text whole head old tail]} {
    puts stderr "targets_flip_macro: no macro of group $group member $member in $def_file"
    exit 1
}
set text [string map [list $whole "$head$orientation$tail"] $text]

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "targets_flip_macro: group $group member $member from $old to $orientation"
