# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode
# scan enable stays low in functional use, so every scan flop takes its
# functional data
set_case_analysis 0 [get_ports scan_en_in]

# the tile's own scan enable stage then holds 0 as well, so the enable tree
# is not timed at the core period; its flop has only an inverted output, so
# QN is held at 1
set_case_analysis 1 [get_pins scan_en_q*/QN]

source constraints/sds_tile/tile_ports.sdc
