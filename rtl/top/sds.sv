module sds #(
    parameter int INSTR_QUEUE_DEPTH = 8,
    parameter int CMD_PIPE_STAGES   = 2,
    parameter int RESET_PIPE_STAGES = 2
) (
    input  logic          core_clk,
    input  logic          core_rst_n,
    input  logic          ring_clk,
    input  logic          ring_rst_n,

    input  logic          instr_valid,
    output logic          instr_ready,
    input  logic [127:0]  instr_data,

    input  logic          dma_valid,
    output logic          dma_ready,
    input  logic [511:0]  dma_data,

    output logic [7:0]    ub_req,
    output logic [111:0]  ub_addr,
    input  logic [4095:0] ub_rdata,

    output logic [4095:0] row_data,
    output logic [255:0]  row_valid,
    output logic [255:0]  row_swap,

    output logic          wl_valid,
    output logic          wl_last,
    output logic          wl_fp8,
    output logic [1023:0] wl_data,

    input  logic          ring_in_valid,
    output logic          ring_in_ready,
    input  logic          ring_in_head,
    input  logic [31:0]   ring_in_data,
    output logic          ring_out_valid,
    input  logic          ring_out_ready,
    output logic          ring_out_head,
    output logic [31:0]   ring_out_data,
    input  logic [3:0]    ring_node_id,

    input  logic          tck,
    input  logic          trst_n,
    input  logic          tms,
    input  logic          tdi,
    output logic          tdo,

    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [31:0]   scan_in,
    output logic [31:0]   scan_out
);

    logic          core_rst;
    logic          datapath_rst_q;
    logic          port_block;
    logic          ring_clk_muxed;
    logic          ring_rst;
    logic          scan_en_q;
    logic          scan_en_top_q;
    logic          rst_pipe_q [RESET_PIPE_STAGES];

    logic [45:0]   queue_entry_in;
    logic          queue_valid;
    logic [45:0]   queue_entry;
    logic          queue_pop;
    logic          queue_empty;
    logic          matmul_valid;
    logic [41:0]   matmul_cmd;
    logic          matmul_taken;
    logic          load_valid;
    logic          load_fp8;
    logic [1:0]    load_count;
    logic          load_taken;
    logic          error_valid;
    logic [2:0]    error_cause;

    logic          seq_cmd_valid;
    logic [41:0]   seq_cmd_data;
    logic          load_start;
    logic          load_start_fp8;
    logic [1:0]    shadow_state;
    logic          sequencer_idle;

    logic [11:0]   fifo_half_lines;
    logic          fifo_idle;
    logic          block_idle;

    logic          reg_access;
    logic          reg_write;
    logic [7:0]    reg_addr;
    logic [31:0]   reg_wdata;
    logic [31:0]   reg_rdata;
    logic          reg_error;

    logic          bist_req;
    logic [15:0]   bist_mask;
    logic          bist_ack;
    logic [26:0]   bist_status;
    logic          bist_select;
    logic          bist_claim;
    logic [15:0]   mem_ce;
    logic [15:0]   mem_we;
    logic [7:0]    mem_addr;
    logic          mem_wdata;
    logic [4095:0] mem_rdata;
    logic          fifo_clear;

    logic          cmd_chain_valid [9];
    logic [41:0]   cmd_chain_data  [9];
    logic [31:0]   scan_down [9];
    logic [31:0]   scan_up   [9];

    logic          unused_inputs;

    // resets and clocks
    sds_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_n_async(core_rst_n),
        .rst_sync   (core_rst)
    );

    sds_clock_mux u_ring_clock_mux (
        .clk_func   (ring_clk),
        .clk_test   (core_clk),
        .select_test(test_mode),
        .clk_out    (ring_clk_muxed)
    );

    sds_reset_sync u_ring_reset_sync (
        .clk        (ring_clk_muxed),
        .rst_n_async(ring_rst_n),
        .rst_sync   (ring_rst)
    );

    // scan enable, first stage for the tiles and second stage for the top
    always_ff @(posedge core_clk) begin
        scan_en_q     <= scan_en;
        scan_en_top_q <= scan_en_q;
    end

    // the data path takes its reset one edge after core_rst, off the tree of
    // the synchronizer, while the ready outputs fall with core_rst itself
    always_ff @(posedge core_clk) begin
        datapath_rst_q <= core_rst;
    end

    assign port_block = core_rst | bist_select | bist_claim;

    // reset pipeline to the tiles
    always_ff @(posedge core_clk) begin
        rst_pipe_q[0] <= core_rst;
        for (int stage = 1; stage < RESET_PIPE_STAGES; stage++) begin
            rst_pipe_q[stage] <= rst_pipe_q[stage-1];
        end
    end

    // instructions
    sds_instr_queue #(
        .DEPTH(INSTR_QUEUE_DEPTH),
        .WIDTH(46)
    ) u_instr_queue (
        .clk      (core_clk),
        .rst      (datapath_rst_q),
        .ready_rst(core_rst),
        .block    (port_block),
        .in_valid (instr_valid),
        .in_ready (instr_ready),
        .in_data  (queue_entry_in),
        .out_valid(queue_valid),
        .out_data (queue_entry),
        .out_pop  (queue_pop),
        .empty    (queue_empty)
    );

    sds_decode u_decode (
        .clk         (core_clk),
        .rst         (datapath_rst_q),
        .instr_in    (instr_data[45:0]),
        .entry_out   (queue_entry_in),
        .head_valid  (queue_valid),
        .head_entry  (queue_entry),
        .head_pop    (queue_pop),
        .matmul_valid(matmul_valid),
        .matmul_cmd  (matmul_cmd),
        .matmul_taken(matmul_taken),
        .load_valid  (load_valid),
        .load_fp8    (load_fp8),
        .load_count  (load_count),
        .load_taken  (load_taken),
        .error_valid (error_valid),
        .error_cause (error_cause)
    );

    sds_sequencer #(
        .CMD_PIPE_STAGES(CMD_PIPE_STAGES)
    ) u_sequencer (
        .clk            (core_clk),
        .rst            (datapath_rst_q),
        .matmul_valid   (matmul_valid),
        .matmul_cmd     (matmul_cmd),
        .matmul_taken   (matmul_taken),
        .load_valid     (load_valid),
        .load_fp8       (load_fp8),
        .load_taken     (load_taken),
        .fifo_half_lines(fifo_half_lines),
        .wl_last        (wl_last),
        .cmd_valid      (seq_cmd_valid),
        .cmd_data       (seq_cmd_data),
        .load_start     (load_start),
        .load_start_fp8 (load_start_fp8),
        .shadow_state   (shadow_state),
        .idle           (sequencer_idle)
    );

    sds_pipe #(
        .WIDTH (42),
        .STAGES(CMD_PIPE_STAGES)
    ) u_cmd_pipe (
        .clk      (core_clk),
        .rst      (datapath_rst_q),
        .in_valid (seq_cmd_valid),
        .in_data  (seq_cmd_data),
        .out_valid(cmd_chain_valid[0]),
        .out_data (cmd_chain_data[0])
    );

    // weight fifo
    sds_weight_fifo u_fifo (
        .clk        (core_clk),
        .rst        (datapath_rst_q),
        .scan_en    (scan_en_top_q),
        .ready_rst  (core_rst),
        .block      (port_block),
        .dma_valid  (dma_valid),
        .dma_ready  (dma_ready),
        .dma_data   (dma_data),
        .load_start (load_start),
        .load_fp8   (load_start_fp8),
        .wl_valid   (wl_valid),
        .wl_last    (wl_last),
        .wl_fp8     (wl_fp8),
        .wl_data    (wl_data),
        .half_lines (fifo_half_lines),
        .idle       (fifo_idle),
        .bist_select(bist_select),
        .mem_ce     (mem_ce),
        .mem_we     (mem_we),
        .mem_addr   (mem_addr),
        .mem_wdata  (mem_wdata),
        .mem_rdata  (mem_rdata),
        .fifo_clear (fifo_clear)
    );

    // idle for bist, judged while bist_claim holds the ready outputs low
    assign block_idle = queue_empty
                     && sequencer_idle
                     && fifo_idle;

    // registers, ring, tap and bist
    sds_regs u_regs (
        .clk            (core_clk),
        .rst            (datapath_rst_q),
        .reg_access     (reg_access),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .error_valid    (error_valid),
        .error_cause    (error_cause),
        .queue_empty    (queue_empty),
        .sequencer_idle (sequencer_idle),
        .load_count     (load_count),
        .shadow_state   (shadow_state),
        .bist_select    (bist_select),
        .fifo_half_lines(fifo_half_lines)
    );

    sds_ring_node u_ring_node (
        .ring_clk      (ring_clk_muxed),
        .ring_rst      (ring_rst),
        .node_id       (ring_node_id),
        .ring_in_valid (ring_in_valid),
        .ring_in_ready (ring_in_ready),
        .ring_in_head  (ring_in_head),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_ready(ring_out_ready),
        .ring_out_head (ring_out_head),
        .ring_out_data (ring_out_data),
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .reg_access    (reg_access),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_error     (reg_error)
    );

    sds_tap u_tap (
        .tck        (tck),
        .trst_n     (trst_n),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo),
        .bist_req   (bist_req),
        .bist_mask  (bist_mask),
        .bist_ack   (bist_ack),
        .bist_status(bist_status)
    );

    sds_bist u_bist (
        .core_clk   (core_clk),
        .core_rst   (core_rst),
        .bist_req   (bist_req),
        .bist_mask  (bist_mask),
        .bist_ack   (bist_ack),
        .bist_status(bist_status),
        .block_idle (block_idle),
        .bist_select(bist_select),
        .bist_claim (bist_claim),
        .mem_ce     (mem_ce),
        .mem_we     (mem_we),
        .mem_addr   (mem_addr),
        .mem_wdata  (mem_wdata),
        .mem_rdata  (mem_rdata),
        .fifo_clear (fifo_clear)
    );

    // tiles
    assign scan_down[0] = scan_in;
    assign scan_up[8]   = scan_down[8];
    assign scan_out     = scan_up[0];

    for (genvar k = 0; k < 8; k++) begin : g_tile
        sds_tile u_tile (
            .core_clk     (core_clk),
            .rst_in       (rst_pipe_q[RESET_PIPE_STAGES-1]),
            .scan_en_in   (scan_en_q),
            .cmd_in_valid (cmd_chain_valid[k]),
            .cmd_in_data  (cmd_chain_data[k]),
            .cmd_out_valid(cmd_chain_valid[k+1]),
            .cmd_out_data (cmd_chain_data[k+1]),
            .ub_req       (ub_req[k]),
            .ub_addr      (ub_addr[14*k+:14]),
            .ub_rdata     (ub_rdata[512*k+:512]),
            .row_data     (row_data[512*k+:512]),
            .row_valid    (row_valid[32*k+:32]),
            .row_swap     (row_swap[32*k+:32]),
            .scan_down_in (scan_down[k]),
            .scan_down_out(scan_down[k+1]),
            .scan_up_in   (scan_up[k+1]),
            .scan_up_out  (scan_up[k])
        );
    end

    // instruction bits above 45 and the last tile's command output have no load
    assign unused_inputs = ^instr_data[127:46] ^ cmd_chain_valid[8] ^ ^cmd_chain_data[8];

endmodule
