`timescale 1ns/1ps

module capture_tb;

    `include "pattern.svh"

    localparam realtime SLOW_PERIOD = 10ns;
    localparam realtime FAST_PERIOD = 1ns;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [31:0] scan_in = '0;
    logic [31:0] scan_out;
    logic [4095:0] ub_rdata = '0;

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
    logic          tdo;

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
        .ub_rdata      (ub_rdata),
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
        .tck           (1'b0),
        .trst_n        (1'b0),
        .tms           (1'b1),
        .tdi           (1'b0),
        .tdo           (tdo),
        .test_mode     (1'b1),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // the ring clock mux passes core_clk in test mode
    task automatic pulse(realtime period);
        #(period / 2);
        core_clk = 1'b1;
        #(period / 2);
        core_clk = 1'b0;
    endtask

    function automatic logic load_bit(int chain, int shift);
        return LOAD[chain][shift] == "1";
    endfunction

    string unloaded [CHAINS];
    int mismatches [8];
    int checked_bits [8];
    int failures = 0;

    // multicycle rules of the constraints: scan_in settles two fast periods
    // before every rising edge, and scan_out is sampled two fast periods
    // after one
    realtime scan_in_changed = 0;
    realtime last_rise = 0;
    int rule_breaks = 0;

    always @(scan_in) scan_in_changed = $realtime;

    always @(posedge core_clk) begin
        if ($realtime - scan_in_changed < 2 * FAST_PERIOD) begin
            if (rule_breaks == 0) $display("CAPTURE multicycle: scan_in changed %0t before a rising edge", $realtime - scan_in_changed);
            rule_breaks++;
        end
        last_rise = $realtime;
    end

    initial begin
        // reset in test mode with slow pulses, then leave the core running
        repeat (8) pulse(SLOW_PERIOD);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (8) pulse(SLOW_PERIOD);

        // load, with the scan_en port low for the last two slow pulses
        scan_en = 1'b1;
        repeat (3) pulse(SLOW_PERIOD);
        for (int shift = 0; shift < SHIFTS; shift++) begin
            if (shift == 10 && $test$plusargs("late_scan_in")) begin
                #(SLOW_PERIOD / 2 - FAST_PERIOD / 2);
                for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = load_bit(chain, shift);
                #(FAST_PERIOD / 2);
                core_clk = 1'b1;
                #(SLOW_PERIOD / 2);
                core_clk = 1'b0;
                continue;
            end
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = load_bit(chain, shift);
            if (shift == SHIFTS - 2) scan_en = 1'b0;
            pulse(SLOW_PERIOD);
        end
        scan_in = '0;

        // launch and capture at speed, scan_en raised before both
        scan_en = 1'b1;
        ub_rdata = DATA_LAUNCH;
        #(SLOW_PERIOD / 2);
        core_clk = 1'b1;
        #(FAST_PERIOD / 2);
        core_clk = 1'b0;
        ub_rdata = DATA_CAPTURE;
        #(FAST_PERIOD / 2);
        core_clk = 1'b1;
        #(FAST_PERIOD / 2);
        core_clk = 1'b0;
        ub_rdata = DATA_AFTER;

        // unload, sampled before each rising edge
        for (int shift = 0; shift < SHIFTS; shift++) begin
            #(SLOW_PERIOD / 2);
            if ($realtime - last_rise < 2 * FAST_PERIOD) begin
                if (rule_breaks == 0) $display("CAPTURE multicycle: scan_out sampled %0t after a rising edge", $realtime - last_rise);
                rule_breaks++;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                unloaded[chain] = {unloaded[chain], scan_out[chain] === 1'b1 ? "1" : scan_out[chain] === 1'b0 ? "0" : "x"};
                if (EXPECT[chain][shift] != "-") begin
                    int tile;
                    tile = int'(TILE[chain][shift]) - int'("0");
                    checked_bits[tile]++;
                    if (scan_out[chain] !== (EXPECT[chain][shift] == "1")) begin
                        if (mismatches[tile] == 0) begin
                            $display("CAPTURE tile %0d first mismatch on chain %0d, unload shift %0d: %b", tile, chain,
                                     shift, scan_out[chain]);
                        end
                        mismatches[tile]++;
                    end
                end
            end
            core_clk = 1'b1;
            #(SLOW_PERIOD / 2);
            core_clk = 1'b0;
        end

        for (int tile = 0; tile < 8; tile++) begin
            $display("CAPTURE tile %0d checked %0d mismatches %0d %s", tile, checked_bits[tile], mismatches[tile],
                     mismatches[tile] == 0 && checked_bits[tile] == 512 ? "pass" : "fail");
            if (mismatches[tile] != 0 || checked_bits[tile] != 512) failures++;
        end
        if (rule_breaks != 0) begin
            $display("CAPTURE multicycle rules broken %0d times", rule_breaks);
            failures++;
        end
        if ($test$plusargs("dump")) begin
            for (int chain = 0; chain < CHAINS; chain++) $display("UNLOAD %0d %s", chain, unloaded[chain]);
        end
        $display("CAPTURE shifts %0d checked %0d", SHIFTS, CHECKED);
        if (failures == 0) $display("CAPTURE PASS");
        else $display("CAPTURE FAIL %0d", failures);
        $finish;
    end

endmodule
