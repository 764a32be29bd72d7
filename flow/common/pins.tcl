# the bits of one port, lowest index first
proc port_bits {name} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            lappend found [list 0 $term_name]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $term_name -> base bit] && $base eq $name} {
            lappend found [list $bit $term_name]
        }
    }
    if {![llength $found]} {
        error "no port named $name"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# count positions spread evenly from one end to the other
proc spread {count from to} {
    set step [expr {($to - $from) / double($count)}]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
        lappend positions [expr {$from + ($index + 0.5) * $step}]
    }
    return $positions
}

# ports along one edge, an empty name leaving its position free
proc place_edge {edge layer names positions} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    foreach name $names position $positions {
        if {$name eq ""} {
            continue
        }
        switch $edge {
            west {set location [list 0 $position]}
            east {set location [list $width $position]}
            south {set location [list $position 0]}
            north {set location [list $position $height]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}
