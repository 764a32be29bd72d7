`timescale 1ns/1ps

module bist_tb;

    localparam realtime CORE_PERIOD = 1.0ns;
    localparam realtime RING_PERIOD = 4.0ns;
    localparam realtime TCK_PERIOD = 20.0ns;
    localparam realtime RESET_LENGTH = 100ns;

    localparam logic [3:0]  IR_IDCODE = 4'h2;
    localparam logic [3:0]  IR_MBIST_CTRL = 4'h8;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
    localparam logic [31:0] IDCODE_VALUE = 32'h15D5_0001;

    // a run takes 2,563 core cycles after the acknowledge, about four
    // status reads of 0.86 us each
    localparam int STATUS_POLLS = 12;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic tck = 1'b0;
    logic trst_n = 1'b0;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic tdo;

    logic          instr_ready;
    logic          dma_ready;
    logic [7:0]    ub_req;
    logic [111:0]  ub_addr;
    logic [4095:0] row_data;
    logic [255:0]  row_valid;
    logic [255:0]  row_swap;
    logic          wl_valid;
    logic          wl_last;
    logic          wl_fp8;
    logic [1023:0] wl_data;
    logic          ring_in_ready;
    logic          ring_out_valid;
    logic          ring_out_head;
    logic [31:0]   ring_out_data;
    logic [31:0]   scan_out;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    sds dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .instr_valid   (1'b0),
        .instr_ready   (instr_ready),
        .instr_data    (128'd0),
        .dma_valid     (1'b0),
        .dma_ready     (dma_ready),
        .dma_data      (512'd0),
        .ub_req        (ub_req),
        .ub_addr       (ub_addr),
        .ub_rdata      (4096'd0),
        .row_data      (row_data),
        .row_valid     (row_valid),
        .row_swap      (row_swap),
        .wl_valid      (wl_valid),
        .wl_last       (wl_last),
        .wl_fp8        (wl_fp8),
        .wl_data       (wl_data),
        .ring_in_valid (1'b0),
        .ring_in_ready (ring_in_ready),
        .ring_in_head  (1'b0),
        .ring_in_data  (32'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_ready(1'b1),
        .ring_out_head (ring_out_head),
        .ring_out_data (ring_out_data),
        .ring_node_id  (4'h5),
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (32'd0),
        .scan_out      (scan_out)
    );

    // TAP access
    // tdo changes on the falling edge, so it is sampled just before the
    // rising one
    task automatic tap_clock(bit mode, bit data_in, output logic data_out);
        tms = mode;
        tdi = data_in;
        #(TCK_PERIOD / 2);
        data_out = tdo;
        tck = 1'b1;
        #(TCK_PERIOD / 2);
        tck = 1'b0;
    endtask

    task automatic tap_shift(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
        logic unused;
        data_out = '0;
        tap_clock(1, 0, unused);
        if (instruction) tap_clock(1, 0, unused);
        tap_clock(0, 0, unused);
        tap_clock(0, 0, unused);
        for (int i = 0; i < length; i++) tap_clock(i == length - 1, data_in[i], data_out[i]);
        tap_clock(1, 0, unused);
        tap_clock(0, 0, unused);
    endtask

    int failures = 0;

    function automatic void fail(string message);
        $display("BIST FAIL %s", message);
        failures++;
    endfunction

    // both ready outputs stay low while BIST owns the macros
    localparam int RUN_CYCLES = 2563;

    bit started = 0;
    int low_cycles = 0;
    int longest_low = 0;

    always @(posedge core_clk) begin
        if (started) begin
            if (instr_ready === 1'b0 && dma_ready === 1'b0) begin
                low_cycles++;
                longest_low = low_cycles > longest_low ? low_cycles : longest_low;
            end else begin
                low_cycles = 0;
            end
        end
    end

    logic [31:0] captured;
    logic [26:0] status;
    int          stuck_macro;
    logic [15:0] expected_mask;
    bit          finished;

    initial begin
        if (!$value$plusargs("stuck_macro=%d", stuck_macro)) begin
            $display("BIST FAIL no +stuck_macro given");
            $finish;
        end
        expected_mask = 16'(1) << stuck_macro;

        // every reset asserted with the clocks running
        #(RESET_LENGTH);
        trst_n = 1'b1;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (20) @(posedge core_clk);
        if (instr_ready !== 1'b1 || dma_ready !== 1'b1) begin
            fail($sformatf("instr_ready %b dma_ready %b after reset", instr_ready, dma_ready));
        end

        // Test-Logic-Reset selects IDCODE
        tap_clock(0, 0, captured[0]);
        tap_shift(0, 32, 32'd0, captured);
        if (captured !== IDCODE_VALUE) fail($sformatf("IDCODE %h", captured));

        // start on every macro
        tap_shift(1, 4, 32'(IR_MBIST_CTRL), captured);
        if (captured[3:0] !== 4'b0001) fail($sformatf("instruction capture %b", captured[3:0]));
        started = 1;
        tap_shift(0, 17, {15'd0, 16'hFFFF, 1'b1}, captured);
        $display("BIST started at %0t", $realtime);

        tap_shift(1, 4, 32'(IR_MBIST_STATUS), captured);
        finished = 0;
        for (int poll = 0; poll < STATUS_POLLS && !finished; poll++) begin
            repeat (10) tap_clock(0, 0, captured[0]);
            tap_shift(0, 27, 32'd0, captured);
            status = captured[26:0];
            finished = status[0] === 1'b0 && (status[1] === 1'b1 || status[2] === 1'b1);
        end

        $display("BIST status busy %b done %b refused %b fail mask %h first address %h at %0t", status[0], status[1],
                 status[2], status[18:3], status[26:19], $realtime);
        $display("BIST ready low for %0d cycles", longest_low);
        if (longest_low < RUN_CYCLES) fail($sformatf("ready low for %0d cycles, a run takes %0d", longest_low, RUN_CYCLES));
        if (!finished) fail($sformatf("no done or refused after %0d status reads", STATUS_POLLS));
        if (status[2] !== 1'b0) fail("start refused");
        if (status[18:3] !== expected_mask) begin
            fail($sformatf("fail mask %h, macro %0d stuck, expected %h", status[18:3], stuck_macro, expected_mask));
        end
        if (status[26:19] !== 8'h00) fail($sformatf("first failing address %h, expected 00", status[26:19]));
        if (failures == 0) begin
            $display("BIST macro %0d named by fail mask %h", stuck_macro, status[18:3]);
            $display("BIST PASS");
        end
        $finish;
    end

    initial begin
        #20us;
        $display("BIST FAIL watchdog at %0t", $realtime);
        $finish;
    end

endmodule
