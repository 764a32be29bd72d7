source flow/common/stage.tcl
source flow/sds_tile/settings.tcl

set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views

# abstract
if {$corner eq "lef"} {
    read_db $build/13_final.odb
    write_abstract_lef -bloat_occupied_layers $views/sds_tile.lef
    exit
}

# one corner a session
# With several corners loaded, every model takes the slow clock-to-output,
# which hides hold misses at the top.
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_db $build/13_final.odb

source scripts/model_margin.tcl

# model constraints
# Driving cells are left out, or the clock port's driver is counted into
# every arc of the model. Derates are left out because the top derates the
# model's arcs as its own cells.
proc inline_constraints {file channel} {
    global dropped_lines
    set source [open $file]
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
            lappend dropped_lines $line
            continue
        }
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            inline_constraints $inner $channel
            continue
        }
        puts $channel $line
    }
    close $source
}
set dropped_lines {}
set model_sdc $views/sds_tile_${corner}.sdc
set channel [open $model_sdc w]
inline_constraints $sdc_flow $channel
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name sds_tile_$corner -cell_name sds_tile $views/sds_tile_$corner.lib

# A copy with the derates restored in its input checks serves the top's own
# model. The top is built and signed off on the model as written, and flat
# timing across both levels stands for the derates there.
file copy -force $views/sds_tile_$corner.lib $views/sds_tile_${corner}_margined.lib
add_model_margins $views/sds_tile_${corner}_margined.lib $dropped_lines $views/sds_tile_${corner}_margins.rpt
