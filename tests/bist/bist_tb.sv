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

    task automatic tap_shift(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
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

    // a register's length is the smallest delay from tdi to tdo at which
    // every bit that came out is one that went in. Delays beyond 40 are not
    // tried, so that at least 24 bits are compared.
    function automatic int shift_delay(logic [63:0] data_in, logic [63:0] data_out);
        for (int delay = 0; delay <= 40; delay++) begin
            bit same;
            same = 1;
            for (int i = delay; i < 64; i++) begin
                if (data_out[i] !== data_in[i - delay]) same = 0;
            end
            if (same) return delay;
        end
        return -1;
    endfunction

    localparam logic [63:0] TAP_PATTERN = 64'h3C96_A50F_E1D2_4B87;

    task automatic tap_register(logic [3:0] code, output logic [63:0] data_out, output int length);
        logic [63:0] unused;
        tap_shift(1, 4, 64'(code), unused);
        tap_shift(0, 64, TAP_PATTERN, data_out);
        length = shift_delay(TAP_PATTERN, data_out);
    endtask

    task automatic check_idcode;
        logic [63:0] data_out;
        int length;
        tap_register(IR_IDCODE, data_out, length);
        $display("BIST TAP IDCODE instruction %h value %h length %0d", IR_IDCODE, data_out[31:0], length);
        if (data_out[31:0] !== IDCODE_VALUE || length != 32) begin
            fail($sformatf("IDCODE instruction %h read %h with length %0d", IR_IDCODE, data_out[31:0], length));
        end
    endtask

    task automatic check_bypass(logic [3:0] code);
        logic [63:0] data_out;
        int length;
        tap_register(code, data_out, length);
        $display("BIST TAP BYPASS instruction %h captured %b length %0d", code, data_out[0], length);
        if (data_out[0] !== 1'b0 || length != 1) begin
            fail($sformatf("BYPASS instruction %h captured %b with length %0d", code, data_out[0], length));
        end
    endtask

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

    logic [63:0] captured;
    logic [26:0] status;
    int          stuck_macro;
    int          stuck_word;
    logic [15:0] expected_mask;
    logic [7:0]  expected_address;
    bit          finished;

    initial begin
        // no +stuck_macro is the fault-free run
        stuck_macro = -1;
        stuck_word = -1;
        void'($value$plusargs("stuck_macro=%d", stuck_macro));
        void'($value$plusargs("stuck_word=%d", stuck_word));
        expected_mask = stuck_macro < 0 ? 16'h0000 : 16'(1) << stuck_macro;
        expected_address = stuck_macro < 0 || stuck_word < 0 ? 8'h00 : 8'(stuck_word);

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
        tap_shift(0, 32, 64'd0, captured);
        $display("BIST TAP IDCODE after reset value %h", captured[31:0]);
        if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after reset read %h", captured[31:0]));

        // start on every macro
        tap_shift(1, 4, 64'(IR_MBIST_CTRL), captured);
        if (captured[3:0] !== 4'b0001) fail($sformatf("instruction capture %b", captured[3:0]));
        started = 1;
        tap_shift(0, 17, {47'd0, 16'hFFFF, 1'b1}, captured);
        $display("BIST started at %0t", $realtime);

        tap_shift(1, 4, 64'(IR_MBIST_STATUS), captured);
        tap_shift(0, 27, 64'd0, captured);
        status = captured[26:0];
        $display("BIST status while running busy %b done %b refused %b fail mask %h first address %h", status[0],
                 status[1], status[2], status[18:3], status[26:19]);
        if (status !== 27'd1) fail($sformatf("status %h while running, expected busy alone", status));

        // the TAP's own registers are read while the run goes on, to keep the
        // simulation short
        check_idcode();
        check_bypass(4'hF);
        check_bypass(4'h0);

        tap_shift(1, 4, 64'(IR_MBIST_STATUS), captured);
        finished = 0;
        for (int poll = 0; poll < STATUS_POLLS && !finished; poll++) begin
            repeat (10) tap_clock(0, 0, captured[0]);
            tap_shift(0, 27, 64'd0, captured);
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
            fail($sformatf("fail mask %h, expected %h", status[18:3], expected_mask));
        end
        if (status[26:19] !== expected_address) begin
            fail($sformatf("first failing address %h, expected %h", status[26:19], expected_address));
        end
        if (failures == 0) begin
            if (stuck_macro < 0) begin
                $display("BIST every macro passed, fail mask %h", status[18:3]);
            end else begin
                $display("BIST macro %0d named by fail mask %h", stuck_macro, status[18:3]);
            end
            $display("BIST PASS");
        end
        $finish;
    end

    initial begin
        #40us;
        $display("BIST FAIL watchdog at %0t", $realtime);
        $finish;
    end

endmodule
