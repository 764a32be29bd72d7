module tile_skew (
    input  logic         clk,
    input  logic         rst,
    input  logic         line_clk,
    input  logic         vector_valid,
    input  logic         vector_swap,
    input  logic [511:0] convert_data,
    output logic [511:0] row_data,
    output logic [31:0]  row_valid,
    output logic [31:0]  row_swap
);

    localparam int ROWS = 32;

    // valid and swap lines
    logic convert_valid;
    logic convert_swap;

    always_ff @(posedge clk) begin
        if (rst) begin
            convert_valid <= 1'b0;
            convert_swap <= 1'b0;
            row_valid <= '0;
            row_swap <= '0;
        end else begin
            convert_valid <= vector_valid;
            convert_swap <= vector_swap;
            row_valid <= {row_valid[ROWS-2:0], convert_valid};
            row_swap <= {row_swap[ROWS-2:0], convert_swap};
        end
    end

    // data lines, row j delayed by j cycles
    for (genvar row = 0; row < ROWS; row++) begin : g_row
        logic [15:0] row_data_q;

        if (row == 0) begin : g_direct
            always_ff @(posedge line_clk) begin
                row_data_q <= convert_data[15:0];
            end
        end else begin : g_delayed
            logic [15:0] skew_line [row];

            always_ff @(posedge line_clk) begin
                skew_line[0] <= convert_data[16*row +: 16];
                for (int stage = 1; stage < row; stage++) begin
                    skew_line[stage] <= skew_line[stage-1];
                end
                row_data_q <= skew_line[row-1];
            end
        end

        assign row_data[16*row +: 16] = row_data_q;
    end

endmodule
