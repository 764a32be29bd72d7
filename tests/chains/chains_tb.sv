`timescale 1ns/1ps

module chains_tb;

    `include "segments.svh"

    localparam realtime PERIOD = 10ns;
    localparam int      WARMUP = 3;

    // pattern phases in cycles: a 0011 flush, then a single one in zeros and
    // a single zero in ones, each fill longer than any segment
    localparam int FLUSH   = 2 * LONGEST_SEGMENT;
    localparam int FILL    = LONGEST_SEGMENT + 8;
    localparam int ONE_AT  = FLUSH + FILL;
    localparam int ZERO_AT = ONE_AT + 2 * FILL;
    localparam int PATTERN = ZERO_AT + FILL;

    // segment s starts its pattern s cycles after segment 0, so that data
    // crossing between segments arrives at the wrong cycle
    localparam int CYCLES = PATTERN + SEGMENTS + LONGEST_SEGMENT + 8;

    logic        core_clk = 1'b0;
    logic        scan_en_in = 1'b1;
    logic [31:0] scan_down_in = '0;
    logic [31:0] scan_up_in = '0;
    logic [31:0] scan_down_out;
    logic [31:0] scan_up_out;

    always #(PERIOD / 2) core_clk = ~core_clk;

    sds_tile dut (
        .core_clk     (core_clk),
        .rst_in       (1'b0),
        .scan_en_in   (scan_en_in),
        .cmd_in_valid (1'b0),
        .cmd_in_data  (42'd0),
        .cmd_out_valid(),
        .cmd_out_data (),
        .ub_req       (),
        .ub_addr      (),
        .ub_rdata     (512'd0),
        .row_data     (),
        .row_valid    (),
        .row_swap     (),
        .scan_down_in (scan_down_in),
        .scan_down_out(scan_down_out),
        .scan_up_in   (scan_up_in),
        .scan_up_out  (scan_up_out)
    );

    function automatic logic pattern_bit(int cycle);
        if (cycle < 0) return 1'b0;
        if (cycle < FLUSH) return 1'((cycle >> 1) & 1);
        if (cycle < ONE_AT) return 1'b0;
        if (cycle == ONE_AT) return 1'b1;
        if (cycle < ONE_AT + FILL) return 1'b0;
        if (cycle < ZERO_AT) return 1'b1;
        if (cycle == ZERO_AT) return 1'b0;
        return 1'b1;
    endfunction

    function automatic logic stimulus(int segment, int cycle);
        return pattern_bit(cycle - segment);
    endfunction

    function automatic logic segment_output(int segment);
        if (SEGMENT_UP[segment] != 0) return scan_up_out[SEGMENT_INDEX[segment]];
        return scan_down_out[SEGMENT_INDEX[segment]];
    endfunction

    int   mismatches [SEGMENTS];
    int   first_mismatch [SEGMENTS];
    int   early [SEGMENTS];
    int   one_seen [SEGMENTS];
    int   zero_seen [SEGMENTS];
    int   failures;
    logic [SEGMENTS-1:0] low_sample;

    initial begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            first_mismatch[segment] = -1;
            one_seen[segment] = -1;
            zero_seen[segment] = -1;
        end

        $timeformat(-9, 1, " ns", 0);

        // the tile's own scan-enable stage takes scan_en_in at the first edge
        repeat (WARMUP) @(posedge core_clk);

        // inputs change at the falling edge and outputs are sampled just
        // before the rising edge, after the lockup latches have opened. A
        // second sample while the clock is high must still show the same
        // value, since the lockup latch holds it through that phase.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge core_clk);
            for (int segment = 0; segment < SEGMENTS; segment++) begin
                if (SEGMENT_UP[segment] != 0) scan_up_in[SEGMENT_INDEX[segment]] = stimulus(segment, cycle);
                else scan_down_in[SEGMENT_INDEX[segment]] = stimulus(segment, cycle);
            end

            #(PERIOD * 0.4);
            for (int segment = 0; segment < SEGMENTS; segment++) begin
                int   length;
                logic observed;
                logic expected;
                length = SEGMENT_LENGTH[segment];
                observed = segment_output(segment);
                low_sample[segment] = observed;
                if (cycle >= length) begin
                    expected = stimulus(segment, cycle - length) ^ 1'(SEGMENT_INVERTED[segment]);
                    if (observed !== expected) begin
                        if (mismatches[segment] == 0) first_mismatch[segment] = cycle;
                        mismatches[segment]++;
                    end
                end

                // where the single one and zero come out, against where they went in
                if (one_seen[segment] < 0 && cycle > ONE_AT + segment
                        && (observed ^ 1'(SEGMENT_INVERTED[segment])) === 1'b1
                        && cycle <= ONE_AT + segment + FILL) begin
                    one_seen[segment] = cycle - ONE_AT - segment;
                end
                if (zero_seen[segment] < 0 && cycle > ZERO_AT + segment
                        && (observed ^ 1'(SEGMENT_INVERTED[segment])) === 1'b0
                        && cycle <= ZERO_AT + segment + FILL) begin
                    zero_seen[segment] = cycle - ZERO_AT - segment;
                end
            end

            @(posedge core_clk);
            #(PERIOD * 0.2);
            for (int segment = 0; segment < SEGMENTS; segment++) begin
                if (segment_output(segment) !== low_sample[segment]) early[segment]++;
            end
        end

        // report
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            string direction;
            direction = SEGMENT_UP[segment] != 0 ? "up" : "down";
            if (mismatches[segment] == 0 && early[segment] == 0 && one_seen[segment] == SEGMENT_LENGTH[segment]
                    && zero_seen[segment] == SEGMENT_LENGTH[segment]) begin
                $display("CHAINS segment %s %0d length %0d one %0d zero %0d mismatches 0 early 0 pass", direction,
                         SEGMENT_INDEX[segment], SEGMENT_LENGTH[segment], one_seen[segment], zero_seen[segment]);
            end else begin
                failures++;
                $display("CHAINS segment %s %0d length %0d one %0d zero %0d mismatches %0d early %0d first at cycle %0d fail",
                         direction, SEGMENT_INDEX[segment], SEGMENT_LENGTH[segment], one_seen[segment],
                         zero_seen[segment], mismatches[segment], early[segment], first_mismatch[segment]);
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
