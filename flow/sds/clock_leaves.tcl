# wide clock leaves
# The BIST registers stand by the macros that they test, thinly spread over the macro field, and the builder gave
# some leaves there sinks over up to 190 um, which reached 115 ps of slew at TT after routing, against sign-off's
# 60 ps. A leaf whose sinks span over 100 um (width and height added) is cut in halves along its longer side until
# each part spans 60 um at most. Every part but the one nearest the leaf's driver gets a copy of that driver, on
# the same parent net, at the part's centre, so that the part is clocked at about the leaf's time.
set leaf_span_limit 100
set leaf_part_limit 60

proc sink_span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc cut_sinks {sinks limit} {
    if {[llength $sinks] < 2 || [sink_span $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width > $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [cut_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [cut_sinks [lrange $sorted $half end] $limit]
}

proc split_wide_leaves {prefix} {
    global leaf_span_limit leaf_part_limit kit_site_width kit_row_height
    set block [ord::get_db_block]
    set span_limit [ord::microns_to_dbu $leaf_span_limit]
    set part_limit [ord::microns_to_dbu $leaf_part_limit]
    set wide_leaves {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(clkbuf_leaf_|clock_leaf_copy_)} [[$driver getInst] getName]]} {
            lappend wide_leaves $net
        }
    }
    set site_width [ord::microns_to_dbu $kit_site_width]
    set row_height [ord::microns_to_dbu $kit_row_height]
    set copies 0
    foreach net $wide_leaves {
        set driver [[$net getFirstOutput] getInst]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            }
        }
        if {[llength $sinks] < 2 || [sink_span $sinks] <= $span_limit} {
            continue
        }
        set span [sink_span $sinks]
        set parts [cut_sinks $sinks $part_limit]
        lassign [$driver getLocation] driver_x driver_y
        set centres {}
        foreach part $parts {
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / double([llength $part]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]))}]
            lappend centres [list $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
        set keep [lsearch -exact [lmap centre $centres {lindex $centre 2}] [tcl::mathfunc::min {*}[lmap centre $centres {lindex $centre 2}]]]
        set parent [[$driver findITerm A] getNet]
        set index -1
        foreach part $parts centre $centres {
            incr index
            if {$index == $keep} {
                continue
            }
            lassign $centre x y
            set copy [odb::dbInst_create $block [$driver getMaster] "clock_leaf_copy_${prefix}_$copies"]
            $copy setLocation [expr {($x / $site_width) * $site_width}] [expr {($y / $row_height) * $row_height}]
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect $parent
            set output [odb::dbNet_create $block "clock_leaf_copy_${prefix}_${copies}_net"]
            $output setSigType CLOCK
            [$copy findITerm Y] connect $output
            foreach sink $part {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $output
            }
            incr copies
        }
        puts "leaf [$net getName]: [llength $sinks] sinks over [format %.1f [ord::dbu_to_microns $span]] um, cut into [llength $parts] parts"
    }
    puts "wide leaves: $copies driver copies"
}
