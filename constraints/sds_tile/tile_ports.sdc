# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# hold at the inputs
# The top times a tile input from its port budgets, whose reference register
# is clocked early while the tile is clocked late, with no common path
# credited at the tile's edge: about 10% of the 0.54 ns insertion at FF.
# Measured on the routed top of the second pass, the bank inputs held
# 75.0 ps above their checks at FF (worst of 4,096 tile pins) with the tile
# padded for 100 ps before the edge, and the command inputs 104.8 ps (worst of
# 344) with the tile padded for 50 ps. The tile now pads for 40 ps and 0 ps.
# On the routed layouts of the flow of 8255e85 the bank inputs held 29.3 ps
# above their checks at FF in flat timing and the command inputs 39.4 ps.
# A bank budget raised by that margin less 15 ps (-25 ps) took 461 delay
# cells out of the tile, but the top's repair, which reads hold at the tile
# pins on its own timing, then put slower delay cells before them (5,978 of
# the HB kind among 11,392, against 2,925 among 12,794), setup at the pins
# fell under the ECO's margin, and the ECO's first pass took delay cells out
# one at a time for over 30 minutes without finishing. The budget stays. The command inputs pair with the command outputs' 0 ps across
# the channel from the tile above. Scan inputs come from a lockup latch,
# which opens half a cycle later. The reset and scan-enable stages have a
# long budget, which 100 ps of hold at FF would take three times over at SS,
# so their two nets are repaired at the top.
set input_hold -40
set command_hold 0

# bank port, west edge
set bank_inputs [get_ports ub_rdata*]
set bank_outputs [get_ports {ub_req ub_addr*}]
set_input_delay {*}$outside -max 470 $bank_inputs
set_input_delay {*}$outside -min $input_hold $bank_inputs
set_output_delay {*}$outside -max 470 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# rows, east edge
set row_outputs [get_ports {row_data* row_valid* row_swap*}]
set_output_delay {*}$outside -max 420 $row_outputs
set_output_delay {*}$outside -min 0 $row_outputs

# command, tile above to tile below
set command_inputs [get_ports cmd_in_*]
set command_outputs [get_ports cmd_out_*]
set_input_delay {*}$outside -max 525 $command_inputs
set_input_delay {*}$outside -min $command_hold $command_inputs
set_output_delay {*}$outside -max 525 $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs

# reset and scan enable, from the top's last stages
set stage_inputs [get_ports {rst_in scan_en_in}]
set_input_delay {*}$outside -max 700 $stage_inputs
set_input_delay {*}$outside -min 0 $stage_inputs

# scan segments
# each segment leaves through a lockup latch that opens on the falling edge,
# so the outputs get a short budget and the inputs a long one
set scan_inputs [get_ports {scan_down_in* scan_up_in*}]
set scan_outputs [get_ports {scan_down_out* scan_up_out*}]
set_input_delay {*}$outside -max 750 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
