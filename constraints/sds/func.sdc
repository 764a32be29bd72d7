# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeram has a typical view only, so it is derated by 10% at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# mode
# functional mode: the ring clock mux passes ring_clk
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan enable is low at the port
set_case_analysis 0 [get_ports scan_en]
# with scan_en low the top's second scan-enable stage holds 0 too, so its fanout to the scan enable pins is constant (QN reads 1)
set_case_analysis 1 [get_pins scan_en_top_q*/QN]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk: instructions
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 500 [get_ports {instr_valid instr_data*}]
set_input_delay {*}$core -min 0 [get_ports {instr_valid instr_data*}]
set_output_delay {*}$core -max 500 [get_ports instr_ready]
set_output_delay {*}$core -min 0 [get_ports instr_ready]

# core_clk: dma weights
set_input_delay {*}$core -max 550 [get_ports {dma_valid dma_data*}]
set_input_delay {*}$core -min 0 [get_ports {dma_valid dma_data*}]
set_output_delay {*}$core -max 550 [get_ports dma_ready]
set_output_delay {*}$core -min 0 [get_ports dma_ready]

# core_clk: unified-buffer banks
set_input_delay {*}$core -max 400 [get_ports ub_rdata*]
set_input_delay {*}$core -min 0 [get_ports ub_rdata*]
set_output_delay {*}$core -max 400 [get_ports {ub_req* ub_addr*}]
set_output_delay {*}$core -min 0 [get_ports {ub_req* ub_addr*}]

# core_clk: array rows
set_output_delay {*}$core -max 350 [get_ports {row_data* row_valid* row_swap*}]
set_output_delay {*}$core -min 0 [get_ports {row_data* row_valid* row_swap*}]

# core_clk: weight load
set_output_delay {*}$core -max 500 [get_ports wl_*]
set_output_delay {*}$core -min 0 [get_ports wl_*]

# core_clk: test
set_input_delay {*}$core -max 400 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# ring_clk: register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 1600 [get_ports {ring_in_valid ring_in_head ring_in_data* ring_out_ready}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_head ring_in_data* ring_out_ready}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_in_ready ring_out_valid ring_out_head ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_head ring_out_data*}]

# tck: test access port
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# scan outputs
# scan_out is strobed only while shifting at 10 ns, and the lockup latch that ends each chain opens on the falling
# edge, so at the 1.0 ns period the path to the port gets a second cycle
set_multicycle_path -setup 2 -to [get_ports scan_out*]
# the hold check stays at the launch edge
set_multicycle_path -hold 1 -to [get_ports scan_out*]

# scan inputs
# scan_in is driven only while shifting at 10 ns and reaches tile 0 straight from the port, 800 um away, so at the
# 1.0 ns period the path from the port gets a second cycle
set_multicycle_path -setup 2 -from [get_ports scan_in*]
# the hold check stays at the launch edge
set_multicycle_path -hold 1 -from [get_ports scan_in*]

# static inputs
# ring_node_id is a static strap that changes only while the ring node is in reset, so it is bounded by one ring
# period instead of being timed as ring data
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_node_id*]
# a static strap has no hold relation to any clock
set_false_path -hold -from [get_ports ring_node_id*]

# asynchronous resets
# core_rst_n reaches only its reset synchronizer, so it gets the 600 ps that a core input has inside the block
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer absorbs any arrival, so there is no hold check
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n reaches only its reset synchronizer, so it gets 60% of the ring period
set_max_delay 2400 -ignore_clock_latency -from [get_ports ring_rst_n]
# the synchronizer absorbs any arrival, so there is no hold check
set_false_path -hold -from [get_ports ring_rst_n]
# trst_n clears the TAP flops directly, as IEEE 1149.1 allows with tck stopped, and gets 60% of the tck period
set_max_delay 12000 -ignore_clock_latency -from [get_ports trst_n]
# release is not timed against tck, because the TAP stays in Test-Logic-Reset while tms is high
set_false_path -hold -from [get_ports trst_n]

# clock crossings
# ring accesses cross by a four-phase handshake through 2-flop synchronizers, with held data, so each path is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the same crossing from the core side back to the ring node
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ring and core clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring and core clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the BIST start and mask cross from the TAP as one request and held data through 2-flop synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# the BIST acknowledge and held status cross back to the TAP the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# tck and core clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# tck and core clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
