source flow/common/stage.tcl
source flow/sds/settings.tcl
source flow/sds/corners.tcl
source flow/sds/clock_leaves.tcl

# port budgets now count from the tree's mean arrival
open_top 11_clock_tree

# Setup repair before the tree can leave a buffer of its own between a port and the logic, in place of the port
# buffer, and the repairs below then removed one such buffer, so that the port met logic. Every buffer that stands on
# a port's net is kept from here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "buffers on port nets newly kept: $kept"

set ::clock_tree_built 1
read_mode_corners
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_scenes 12_repair_first

# setup at the slow corner with 10 ps in hand, hold at both with 6 ps over the constraints' own 8 ps
set setup_margin 10
set hold_margin 6
repair_design
repair_timing -setup -setup_margin $setup_margin

# setup repair moves registers along late paths, which can spread a leaf's sinks again
split_wide_leaves repair
global_connect
estimate_parasitics -placement

with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes 12_repair
save_stage 12_repair
