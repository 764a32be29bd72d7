module core_reset_tb;

    localparam real RING_PERIOD_NS = 4.0;
    localparam real TCK_PERIOD_NS = 20.0;
    localparam real RESET_MIN_NS = 64.0;
    localparam int SETTLE_CYCLES = 40;

    localparam logic [7:0] REG_ID = 8'd0;
    localparam logic [7:0] REG_ERROR_COUNT = 8'd2;
    localparam logic [7:0] REG_ERROR_CAUSE = 8'd3;
    localparam logic [7:0] REG_SCRATCH = 8'd4;
    localparam logic [31:0] ID_VALUE = 32'h5D50_0100;

    int seed;
    real core_period_ns;
    real ring_phase_ns;
    real reset_offset_ns;
    int errors = 0;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic ring_clk = 1'b0;
    logic ring_rst_n = 1'b1;
    logic instr_valid = 1'b0;
    logic instr_ready;
    logic [127:0] instr_data = '0;
    logic dma_ready;
    logic [7:0] ub_req;
    logic [111:0] ub_addr;
    logic [4095:0] row_data;
    logic [255:0] row_valid;
    logic [255:0] row_swap;
    logic wl_valid;
    logic wl_last;
    logic wl_fp8;
    logic [1023:0] wl_data;
    logic ring_in_valid = 1'b0;
    logic ring_in_ready;
    logic ring_in_head = 1'b0;
    logic [31:0] ring_in_data = '0;
    logic ring_out_valid;
    logic ring_out_head;
    logic [31:0] ring_out_data;
    logic [3:0] ring_node_id = 4'h5;
    logic tck = 1'b0;
    logic trst_n = 1'b1;
    logic tdo;
    logic [31:0] scan_out;

    sds dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .instr_valid   (instr_valid),
        .instr_ready   (instr_ready),
        .instr_data    (instr_data),
        .dma_valid     (1'b0),
        .dma_ready     (dma_ready),
        .dma_data      (512'h0),
        .ub_req        (ub_req),
        .ub_addr       (ub_addr),
        .ub_rdata      (4096'h0),
        .row_data      (row_data),
        .row_valid     (row_valid),
        .row_swap      (row_swap),
        .wl_valid      (wl_valid),
        .wl_last       (wl_last),
        .wl_fp8        (wl_fp8),
        .wl_data       (wl_data),
        .ring_in_valid (ring_in_valid),
        .ring_in_ready (ring_in_ready),
        .ring_in_head  (ring_in_head),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_ready(1'b1),
        .ring_out_head (ring_out_head),
        .ring_out_data (ring_out_data),
        .ring_node_id  (ring_node_id),
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (1'b1),
        .tdi           (1'b0),
        .tdo           (tdo),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (32'h0),
        .scan_out      (scan_out)
    );

    function automatic void fail(string message);
        $display("%0.3f ns: %s", $realtime, message);
        errors++;
    endfunction

    // flits leaving the node, sampled half a period before the edge that takes them
    logic [32:0] ring_output[$];

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) ring_output.push_back({ring_out_head, ring_out_data});
    end

    task automatic send_flit(bit head, logic [31:0] data);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_head = head;
        ring_in_data = data;
        while (ring_in_ready !== 1'b1) @(negedge ring_clk);
        @(posedge ring_clk);
    endtask

    task automatic receive_flit(output logic [32:0] flit);
        int waited;
        waited = 0;
        while (ring_output.size() == 0) begin
            if (waited > 200) begin
                fail("no flit from the ring node within 200 ring cycles");
                flit = '0;
                return;
            end
            @(negedge ring_clk);
            waited++;
        end
        flit = ring_output.pop_front();
    endtask

    task automatic access(bit write, logic [7:0] address, logic [31:0] write_data, output logic [31:0] read_data);
        logic [3:0] source;
        logic [32:0] header;
        logic [32:0] data;
        source = ring_node_id ^ 4'h9;
        send_flit(1'b1, {ring_node_id, source, 1'b0, write, 14'h0, address});
        send_flit(1'b0, write_data);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_head = 1'b0;
        receive_flit(header);
        receive_flit(data);
        read_data = data[31:0];
        if (header[32] !== 1'b1 || header[31:28] !== source || header[27:24] !== ring_node_id
            || header[23] !== 1'b1 || header[22] !== write || header[7:0] !== address) begin
            fail($sformatf("response header %h does not answer %s of register %0d", header, write ? "a write" : "a read",
                           address));
        end else if (header[21] !== 1'b0) begin
            fail($sformatf("error flag on %s of register %0d", write ? "a write" : "a read", address));
        end
        if (data[32] !== 1'b0) fail("response header not followed by its data flit");
    endtask

    task automatic check_register(logic [7:0] address, logic [31:0] expected, string when);
        logic [31:0] value;
        access(1'b0, address, 32'h0, value);
        if (value !== expected) begin
            fail($sformatf("register %0d reads %h %s, expected %h", address, value, when, expected));
        end
    endtask

    task automatic write_register(logic [7:0] address, logic [31:0] value);
        logic [31:0] unused;
        access(1'b1, address, value, unused);
    endtask

    task automatic send_instruction(logic [127:0] data);
        @(negedge core_clk);
        instr_valid = 1'b1;
        instr_data = data;
        while (instr_ready !== 1'b1) @(negedge core_clk);
        @(negedge core_clk);
        instr_valid = 1'b0;
        instr_data = '0;
        repeat (SETTLE_CYCLES) @(posedge core_clk);
    endtask

    function automatic logic [127:0] matmul(int count, int format, int active_rows);
        logic [127:0] data;
        data = '0;
        data[3:0] = 4'd1;
        data[17:4] = 14'h20;
        data[33:18] = 16'(count);
        data[35:34] = 2'(format);
        data[44:36] = 9'(active_rows);
        return data;
    endfunction

    task automatic core_reset();
        @(posedge core_clk);
        #(reset_offset_ns);
        core_rst_n = 1'b0;
        #(RESET_MIN_NS);
        core_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge core_clk);
    endtask

    // one illegal instruction for each cause bit, then a core reset
    task automatic reset_after_cause(logic [127:0] instruction, logic [2:0] cause, logic [31:0] pattern);
        write_register(REG_SCRATCH, pattern);
        send_instruction(instruction);
        check_register(REG_ERROR_CAUSE, {29'h0, cause}, "after an illegal instruction");
        check_register(REG_ERROR_COUNT, 32'h1, "after an illegal instruction");
        check_register(REG_SCRATCH, pattern, "after a write");
        core_reset();
        check_register(REG_ERROR_CAUSE, 32'h0, "after a core reset");
        check_register(REG_ERROR_COUNT, 32'h0, "after a core reset");
        check_register(REG_SCRATCH, 32'h0, "after a core reset");
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
        ring_phase_ns = 0.13 + 0.29 * real'(seed % 11);
        reset_offset_ns = 0.1 + 0.07 * real'(seed % 11);
        ring_node_id = 4'(2 + seed % 13);

        fork
            forever #(core_period_ns / 2.0) core_clk = ~core_clk;
            forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
            begin
                #(ring_phase_ns);
                forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
            end
            begin
                #(20000.0);
                $display("watchdog: still going at 20000 ns");
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        #(0.2);
        trst_n = 1'b0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(100.0);
        trst_n = 1'b1;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge core_clk);

        check_register(REG_ID, ID_VALUE, "after power-on");
        check_register(REG_ERROR_CAUSE, 32'h0, "after power-on");
        check_register(REG_ERROR_COUNT, 32'h0, "after power-on");
        check_register(REG_SCRATCH, 32'h0, "after power-on");

        reset_after_cause({124'h0, 4'hF}, 3'd1, 32'hA5C3_0F96);
        reset_after_cause(matmul(0, 0, 256), 3'd2, 32'h5A3C_F069);
        reset_after_cause(matmul(4, 3, 256), 3'd4, 32'hFFFF_FFFF);

        if (ring_output.size() != 0) fail($sformatf("%0d flits from the ring node that answer nothing", ring_output.size()));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
