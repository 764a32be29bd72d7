source flow/common/stage.tcl

set views $::env(FLOW_VIEWS)
set corner $::env(VIEW_CORNER)
file mkdir $views

if {$corner eq "lef"} {
    read_db $::env(TILE_DB)
    write_abstract_lef -bloat_occupied_layers $views/sds_tile.lef
    exit
}

foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_db $::env(TILE_DB)

# constraints for the model
# Driving cells stay out because the model would count the clock port's driver into every arc, and derates
# because the top derates the model's arcs itself.
proc copy_constraints {file sink} {
    set source [open $file]
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
            continue
        }
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            copy_constraints $inner $sink
            continue
        }
        puts $sink $line
    }
    close $source
}
set model_sdc $views/sds_tile_$corner.sdc
set sink [open $model_sdc w]
copy_constraints $::env(TILE_SDC) $sink
close $sink

# a routed tile is timed with its tree and its extracted parasitics
source $kit_rc
if {[info exists ::env(TILE_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(TILE_SPEF)
} else {
    read_sdc $model_sdc
    estimate_parasitics -placement
}

write_timing_model -library_name sds_tile_$corner -cell_name sds_tile $views/sds_tile_$corner.lib
