# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# at-speed capture
# scan enable is held low on the tile's own stage, not at the port, so that
# the path from scan_en_in into that stage is timed at the core period; the
# stage's flop has only an inverted output, so QN is held at 1
set_case_analysis 1 [get_pins scan_en_q*/QN]

source constraints/sds_tile/tile_ports.sdc
