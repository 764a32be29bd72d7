module tile_convert (
    input  logic         clk,
    input  logic         rst,
    input  logic         line_clk,
    input  logic [511:0] input_data,
    input  logic         next_valid,
    input  logic         next_bf16,
    input  logic         next_e5m2,
    input  logic [5:0]   next_rows,
    output logic [511:0] convert_data
);

    localparam int LANES = 32;

    // lane controls
    // every lane has its own copy of the controls to keep each control net
    // within one lane. Synthesis must keep these equal registers, or it joins
    // them into one net of some 500 pins.
    logic [LANES-1:0] lane_enable;
    logic [LANES-1:0] lane_bf16;
    logic [LANES-1:0] lane_e5m2;

    always_ff @(posedge clk) begin
        if (rst) begin
            lane_enable <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                lane_enable[lane] <= next_valid & (next_rows > 6'(lane));
            end
        end
    end

    always_ff @(posedge clk) begin
        lane_bf16 <= {LANES{next_bf16}};
        lane_e5m2 <= {LANES{next_e5m2}};
    end

    // lanes
    // FP8 elements always come from the low half of the input register
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [15:0] fp8_converted;
        logic [15:0] lane_value;

        fp8_to_bf16 u_fp8 (
            .fp8 (input_data[8*lane +: 8]),
            .e5m2(lane_e5m2[lane]),
            .bf16(fp8_converted)
        );

        assign lane_value = lane_bf16[lane] ? input_data[16*lane +: 16] : fp8_converted;

        always_ff @(posedge line_clk) begin
            convert_data[16*lane +: 16] <= lane_enable[lane] ? lane_value : 16'd0;
        end
    end

endmodule
