module tile_line_clock (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic next_valid,
    input  logic vector_valid,
    output logic line_clk
);

    // the lines run for ACTIVE_CYCLES after the last valid vector enters the
    // convert register and after reset. Zeros then fill every row before the
    // clock stops (row 31 needs 34 cycles).
    localparam logic [5:0] ACTIVE_CYCLES = 6'd40;

    logic [5:0] activity_count;
    logic       line_enable;

    always_ff @(posedge clk) begin
        if (rst || vector_valid) begin
            activity_count <= ACTIVE_CYCLES;
        end else if (activity_count != 6'd0) begin
            activity_count <= activity_count - 6'd1;
        end
    end

    // the enable is a register, one cycle ahead of the count it stands for
    always_ff @(posedge clk) begin
        if (rst) begin
            line_enable <= 1'b1;
        end else begin
            line_enable <= next_valid | vector_valid | (activity_count > 6'd1);
        end
    end

    sds_clock_gate u_gate (
        .clk        (clk),
        .enable     (line_enable),
        .test_enable(scan_en),
        .gated_clk  (line_clk)
    );

endmodule
