proc instance_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# instance name without the database's escapes
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

# scan swap
# every flop with a scan twin is swapped but the unscanned stages. SE comes
# from the enable stage through one inverter, and SI stays open until the
# stitch.
proc scan_swap {twins unscanned enable_pattern inverter_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set enable_stage [find_register $enable_pattern]
    set enable_net [odb::dbNet_create $block scan_enable]
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] scan_enable_inverter]
    [$inverter findITerm A] connect [net_of $enable_stage QN]
    [$inverter findITerm Y] connect $enable_net

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} {
            continue
        }
        set name [$inst getName]
        set keep 0
        foreach pattern $unscanned {
            if {[string match $pattern $name]} {
                set keep 1
            }
        }
        if {$keep} {
            continue
        }

        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [net_of $inst $pin]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# scan stitch by placement
# the flops are cut into columns of equal count from west to east. Even
# columns are down segments from north to south, odd columns up segments
# from south to north, and each ends in a lockup latch.
proc scan_stitch {scan_masters segment_count ports lockup_master chain_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            lassign [instance_center $inst] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set column_count [expr {2 * $segment_count}]
    set total [llength $flops]
    set base [expr {$total / $column_count}]
    set extra [expr {$total % $column_count}]

    # one extra flop goes first to the down column of each chain, then to
    # its up column, so that no chain carries two more than another
    set lengths {}
    for {set column 0} {$column < $column_count} {incr column} {
        set segment [expr {$column / 2}]
        if {$column % 2 == 0} {
            set rank $segment
        } else {
            set rank [expr {$segment_count + $segment}]
        }
        lappend lengths [expr {$base + ($rank < $extra ? 1 : 0)}]
    }

    set channel [open $chain_file w]
    puts $channel "# segment DIRECTION INDEX INPUT OUTPUT LENGTH OUTPUT_INVERTED"
    puts $channel "# flop POSITION INSTANCE INVERTED (QN against the segment input)"
    puts $channel "# lockup INSTANCE"

    set start 0
    for {set column 0} {$column < $column_count} {incr column} {
        set length [lindex $lengths $column]
        set members [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        set segment [expr {$column / 2}]
        if {$column % 2 == 0} {
            set direction down
            set members [lsort -integer -decreasing -index 1 $members]
        } else {
            set direction up
            set members [lsort -integer -increasing -index 1 $members]
        }
        lassign [dict get $ports $direction] input_port output_port
        set input_name "$input_port\[$segment\]"
        set output_name "$output_port\[$segment\]"
        set input_term [$block findBTerm $input_name]
        set input_net [$input_term getNet]
        if {$input_net eq "NULL"} {
            set input_net [odb::dbNet_create $block $input_name]
            $input_term connect $input_net
        }
        set output_net [[$block findBTerm $output_name] getNet]

        # tie cell from synthesis
        set driver [$output_net getFirstOutput]
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }

        puts $channel "segment $direction $segment $input_name $output_name $length [expr {$length % 2}]"
        set previous $input_net
        set position 0
        foreach member $members {
            set inst [lindex $member 2]
            [$inst findITerm SI] connect $previous
            set previous [net_of $inst QN]
            incr position
            puts $channel "flop $position [plain_name $inst] [expr {$position % 2}]"
        }

        set last [lindex $members end 2]
        set latch_name "scan_lockup_${direction}_$segment"
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $latch_name]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [net_of $last CLK]
        [$latch findITerm Q] connect $output_net
        set box [$last getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        puts $channel "lockup $latch_name"
    }
    close $channel
    return $lengths
}
