# useful skew for the last setup ends
# A top register whose setup end stays under the target after the threshold swaps gets BUFx4 stages of its own
# between its leaf net and its clock pin, one after another up to clock_skew_depth, so that it captures later. The
# stages stay where the end then meets the target, every data pin of the register keeps the hold target (or its
# slack before, where that was lower), and the setup ends that the register launches keep the setup target (or theirs
# before); otherwise they are taken out again. A stage is 20 to 25 ps at SS: on the layouts of the flow of 69c2ec9,
# u_bist.group_fail_q[148] missed by 25.7 ps and came to -2.7 ps with one. Taking a stage out drops the leaf net's
# parasitics from the sign-off view for the rest of the pass, so the report names each stage that was tried. This
# file is sourced inside a procedure, so the depth is global.
set ::clock_skew_depth 3

proc clock_skew_is_register {inst} {
    set master [[$inst getMaster] getName]
    expr {[$inst findITerm CLK] ne "NULL" && [regexp {^(SDF|DFF)} $master]}
}

proc clock_skew_data_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $name ne "CLK" && [$iterm getNet] ne "NULL"} {
            lappend pins [$inst getName]/$name
        }
    }
    return $pins
}

proc clock_skew_pads {report_file setup_target hold_target} {
    set block [ord::get_db_block]
    set report [open $report_file w]
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_target]
    puts $report "useful skew: [llength $ends] setup ends under $setup_target ps"
    set registers {}
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        set inst_name [get_full_name [get_property [$end pin] instance]]
        if {$inst_name eq ""} {
            puts $report "$pin: an output port, left"
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![clock_skew_is_register $inst]} {
            puts $report "$pin: no top register, left"
            continue
        }
        if {$inst_name ni $registers} {
            lappend registers $inst_name
        }
    }
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set pads {}
    set count 0
    foreach inst_name $registers {
        set inst [$block findInst $inst_name]
        set clock [$inst findITerm CLK]
        set leaf [$clock getNet]
        set data_pins [clock_skew_data_pins $inst]
        set setup_before [tcl::mathfunc::min {*}[lmap pin $data_pins {worst_pin_slack $pin max}]]
        set hold_before [lmap pin $data_pins {worst_pin_slack $pin min}]
        set launch_before [instance_slack $inst_name max]
        set leaf_kept [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0

        # stages one after another, up to clock_skew_depth, until the end meets the target
        set stages {}
        set kept 0
        for {set depth 1} {$depth <= $::clock_skew_depth} {incr depth} {
            while {[$block findInst clock_skew_$count] ne "NULL"} {
                incr count
            }
            set name clock_skew_$count
            set pad [odb::dbInst_create $block $master $name]
            $pad setLocation {*}[$inst getLocation]
            $pad setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set driver [$clock getNet]
            $clock disconnect
            [$pad findITerm A] connect $driver
            [$pad findITerm Y] connect $net
            $clock connect $net
            lappend stages [list $pad $net $driver]
            incr count

            set setup_after [tcl::mathfunc::min {*}[lmap pin $data_pins {worst_pin_slack $pin max}]]
            set hold_after [lmap pin $data_pins {worst_pin_slack $pin min}]
            set launch_after [instance_slack $inst_name max]
            set hold_kept 1
            foreach before $hold_before after $hold_after {
                if {$after < min($hold_target, $before)} {
                    set hold_kept 0
                }
            }
            set line [format "%s: %d stages, setup %.1f -> %.1f ps, hold %s -> %s ps, launched setup %.1f -> %.1f ps" \
                $inst_name $depth $setup_before $setup_after [join [lmap value $hold_before {format %.1f $value}] /] \
                [join [lmap value $hold_after {format %.1f $value}] /] $launch_before $launch_after]
            if {!$hold_kept || $launch_after < min($setup_target, $launch_before)} {
                break
            }
            if {$setup_after >= $setup_target} {
                set kept 1
                break
            }
        }

        if {$kept} {
            foreach stage $stages {
                lassign $stage pad net
                $pad setDoNotTouch 1
                $net setDoNotTouch 1
                lappend pads [$pad getName]
            }
            puts $report "$line; [join [lmap stage $stages {[lindex $stage 0] getName}] {, }] kept"
        } else {
            foreach stage [lreverse $stages] {
                lassign $stage pad net driver
                $clock disconnect
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $net
                $clock connect $driver
            }
            puts $report "$line; stages taken out"
        }
        $leaf setDoNotTouch $leaf_kept
    }
    close $report
    return $pads
}
