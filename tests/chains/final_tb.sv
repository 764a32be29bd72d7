`timescale 1ns/1ps

module chains_final_tb;

    `include "chains.svh"

    // pattern phases in cycles: a flush of zeros that also leads the single
    // one, zeros behind it, a flush of ones that leads the single zero, ones
    // behind it, and a 0011 flush
    localparam int FILL    = LONGEST + 8;
    localparam int ONE_AT  = FILL;
    localparam int ONES_AT = ONE_AT + 1 + FILL;
    localparam int ZERO_AT = ONES_AT + FILL;
    localparam int MIXED_AT = ZERO_AT + 1 + FILL;
    localparam int PATTERN = MIXED_AT + FILL;

    // chain c starts its pattern 7c cycles after chain 0, so that data that
    // crosses between chains arrives at the wrong cycle
    localparam int STAGGER = 7;
    localparam int CYCLES = PATTERN + STAGGER * (CHAINS - 1) + LONGEST + 8;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [31:0] scan_in = '0;
    logic [31:0] scan_out;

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
        .ring_clk      (1'b0),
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

    function automatic logic pattern_bit(int cycle);
        if (cycle < ONE_AT) return 1'b0;
        if (cycle == ONE_AT) return 1'b1;
        if (cycle < ONES_AT) return 1'b0;
        if (cycle < ZERO_AT) return 1'b1;
        if (cycle == ZERO_AT) return 1'b0;
        if (cycle < MIXED_AT) return 1'b1;
        return 1'((cycle - MIXED_AT) >> 1 & 1);
    endfunction

    function automatic logic stimulus(int chain, int cycle);
        return pattern_bit(cycle - STAGGER * chain);
    endfunction

    int   mismatches [CHAINS];
    int   first_mismatch [CHAINS];
    int   moved [CHAINS];
    int   one_seen [CHAINS];
    int   zero_seen [CHAINS];
    int   failures;
    logic [31:0] strobed;

    // one shift clock cycle from its rising edge
    task automatic pulse();
        core_clk = 1'b1;
        #(FALL);
        core_clk = 1'b0;
        #(PERIOD - FALL);
    endtask

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_mismatch[chain] = -1;
            one_seen[chain] = -1;
            zero_seen[chain] = -1;
        end
        $timeformat(-9, 1, " ns", 0);

        // resets in test mode, released before the load
        #(PERIOD);
        repeat (8) pulse();
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (8) pulse();

        // scan_en reaches the scan flops through its pipeline stages, so the
        // first shift pulse is the one after them
        core_clk = 1'b1;
        #(FALL);
        core_clk = 1'b0;
        #(CHANGE - FALL);
        scan_en = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, 0);
        #(PERIOD - CHANGE);
        repeat (ENABLE_STAGES) pulse();

        // Pulse c takes scan_in, which changed CHANGE after the edge before.
        // The bit that pulse c takes is strobed LENGTH - 1 pulses later, STROBE
        // after the rising edge, once the last lockup latch has opened. Half a
        // period earlier, while the clock is high, scan_out must still show
        // the bit of the strobe before, which the latch holds.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            core_clk = 1'b1;
            #(FALL * 0.8);
            if (cycle > 0) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (scan_out[chain] !== strobed[chain]) moved[chain]++;
                end
            end
            #(FALL * 0.2);
            core_clk = 1'b0;
            #(STROBE - FALL);

            for (int chain = 0; chain < CHAINS; chain++) begin
                int   taken;
                logic observed;
                logic expected;
                taken = cycle - LENGTH[chain] + 1;
                observed = scan_out[chain];
                strobed[chain] = observed;
                if (taken >= 0) begin
                    expected = stimulus(chain, taken) ^ 1'(INVERTED[chain]);
                    if (observed !== expected) begin
                        if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
                        mismatches[chain]++;
                    end
                end

                // pulses from the single one or zero going in to its strobe
                if (one_seen[chain] < 0 && (observed ^ 1'(INVERTED[chain])) === 1'b1
                        && cycle >= ONE_AT + STAGGER * chain && cycle < ONES_AT + STAGGER * chain) begin
                    one_seen[chain] = cycle - ONE_AT - STAGGER * chain + 1;
                end
                if (zero_seen[chain] < 0 && (observed ^ 1'(INVERTED[chain])) === 1'b0
                        && cycle >= ZERO_AT + STAGGER * chain && cycle < MIXED_AT + STAGGER * chain) begin
                    zero_seen[chain] = cycle - ZERO_AT - STAGGER * chain + 1;
                end
            end

            #(CHANGE - STROBE);
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, cycle + 1);
            #(PERIOD - CHANGE);
        end

        // report
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && moved[chain] == 0 && one_seen[chain] == LENGTH[chain]
                    && zero_seen[chain] == LENGTH[chain]) begin
                $display("CHAINS chain %0d length %0d inverted %0d one %0d zero %0d mismatches 0 moved 0 pass", chain,
                         LENGTH[chain], INVERTED[chain], one_seen[chain], zero_seen[chain]);
            end else begin
                failures++;
                $display("CHAINS chain %0d length %0d inverted %0d one %0d zero %0d mismatches %0d moved %0d first at cycle %0d fail",
                         chain, LENGTH[chain], INVERTED[chain], one_seen[chain], zero_seen[chain], mismatches[chain],
                         moved[chain], first_mismatch[chain]);
            end
        end
        $display("CHAINS cycles %0d period %0t", CYCLES, PERIOD);
        if (failures == 0) begin
            $display("CHAINS PASS");
        end else begin
            $display("CHAINS FAIL %0d", failures);
        end
        $finish;
    end

endmodule
