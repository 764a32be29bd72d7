source flow/common/kit.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sources $::env(SYNTH_FILES)
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
# macro views come last, because the first library sets the units
read_liberty -dont_use [concat $kit_dont_use $kit_synth_dont_use] {*}[kit_libs SS]
set macro_views [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}]
foreach view $macro_views {
    read_liberty $view
}

# registers one to one with the RTL
# the sign-off RTL check pairs registers by name, and scan needs every
# register as a flop of its own that holds the RTL value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

report_results > $out/reports/results.rpt
report_cell_usage -flat > $out/reports/cells.rpt
report_checks -path_count 20 > $out/reports/paths.rpt
report_estimate > $out/reports/estimate.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
