create_clock -name core_clk -period 1000 [get_ports core_clk]

# no port delays, and a port name that the tile lacks
set_case_analysis 0 [get_ports test_mode]
