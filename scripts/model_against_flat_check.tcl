# usage: tclsh model_against_flat_check.tcl LIMIT_PS FLAT_REPORT MODEL_REPORT [FLAT_REPORT MODEL_REPORT ...]
# The model may read a port's setup or hold slack at most LIMIT_PS better
# than flat timing.

proc fail {message} {
    puts "MODEL FAIL $message"
    exit 1
}

proc read_report {file_name} {
    if {[catch {open $file_name} channel]} {
        fail "no report $file_name"
    }
    set header [gets $channel]
    if {![regexp {^reading (\w+) corner (\w+)$} $header -> reading corner]} {
        fail "$file_name: unparsed header: $header"
    }
    set slacks {}
    set ports ""
    set ended 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^port (\S+) setup (\S+) hold (\S+)$} $line -> name setup hold]} {
            dict set slacks $name [list $setup $hold]
        } elseif {[regexp {^ports (\d+)$} $line -> ports]} {
        } elseif {$line eq "end of report"} {
            set ended 1
        } else {
            fail "$file_name: unparsed line: $line"
        }
    }
    close $channel
    if {!$ended || $ports ne [dict size $slacks]} {
        fail "$file_name: cut short"
    }
    list $reading $corner $slacks
}

lassign $argv limit
set pairs [lrange $argv 1 end]
if {![string is double -strict $limit] || ![llength $pairs] || [llength $pairs] % 2} {
    fail "usage: model_against_flat_check.tcl LIMIT_PS FLAT_REPORT MODEL_REPORT ..."
}

set failed 0
foreach {flat_file model_file} $pairs {
    lassign [read_report $flat_file] flat_reading flat_corner flat
    lassign [read_report $model_file] model_reading model_corner model
    if {$flat_reading ne "flat" || $model_reading ne "model" || $flat_corner ne $model_corner} {
        fail "$flat_file and $model_file are not a flat and a model reading of one corner"
    }

    # worst excess of the model over flat timing, by port group
    set groups {}
    set compared 0
    dict for {name flat_slacks} $flat {
        if {![dict exists $model $name]} {
            fail "$model_file has no port $name"
        }
        set group [regsub -all {\[\d+\]} $name {}]
        foreach kind {setup hold} flat_slack $flat_slacks model_slack [dict get $model $name] {
            if {$flat_slack eq "-" && $model_slack eq "-"} {
                continue
            }
            if {$flat_slack eq "-" || $model_slack eq "-"} {
                fail "$name: $kind slack flat $flat_slack, model $model_slack"
            }
            incr compared
            set excess [expr {$model_slack - $flat_slack}]
            if {![dict exists $groups "$group $kind"] || $excess > [lindex [dict get $groups "$group $kind"] 0]} {
                dict set groups "$group $kind" [list $excess $name $flat_slack $model_slack]
            }
        }
    }
    if {!$compared} {
        fail "$flat_file: no port with a path"
    }
    foreach key [lsort [dict keys $groups]] {
        lassign [dict get $groups $key] excess name flat_slack model_slack
        set verdict [expr {$excess > $limit ? "over" : "within"}]
        puts [format "%s %-22s model - flat %+6.1f ps (%s: flat %s, model %s) %s" \
            $flat_corner $key $excess $name $flat_slack $model_slack $verdict]
        if {$excess > $limit} {
            incr failed
        }
    }
}
if {$failed} {
    fail "$failed port groups read better on the model than flat by more than $limit ps"
}
puts "model against flat: every port within $limit ps"
