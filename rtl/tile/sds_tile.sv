module sds_tile (
    input  logic         core_clk,
    input  logic         rst_in,
    input  logic         scan_en_in,
    input  logic         cmd_in_valid,
    input  logic [41:0]  cmd_in_data,
    output logic         cmd_out_valid,
    output logic [41:0]  cmd_out_data,
    output logic         ub_req,
    output logic [13:0]  ub_addr,
    input  logic [511:0] ub_rdata,
    output logic [511:0] row_data,
    output logic [31:0]  row_valid,
    output logic [31:0]  row_swap,
    input  logic [31:0]  scan_down_in,
    output logic [31:0]  scan_down_out,
    input  logic [31:0]  scan_up_in,
    output logic [31:0]  scan_up_out
);

    // reset and scan enable stages
    // neither stage is scanned or reset
    logic rst_q;
    logic scan_en_q;

    always_ff @(posedge core_clk) begin
        rst_q <= rst_in;
        scan_en_q <= scan_en_in;
    end

    // scan segments are connected by scan insertion
    assign scan_down_out = '0;
    assign scan_up_out = '0;

    // command queue
    logic        launch;
    logic [41:0] head_cmd;

    tile_cmd_queue u_queue (
        .clk          (core_clk),
        .rst          (rst_q),
        .cmd_in_valid (cmd_in_valid),
        .cmd_in_data  (cmd_in_data),
        .launch       (launch),
        .head_cmd     (head_cmd),
        .cmd_out_valid(cmd_out_valid),
        .cmd_out_data (cmd_out_data)
    );

    // bank requests
    logic       input_load;
    logic       next_valid;
    logic       next_bf16;
    logic       next_e5m2;
    logic [5:0] next_rows;
    logic       vector_valid;
    logic       vector_swap;

    tile_bank_reader u_reader (
        .clk         (core_clk),
        .rst         (rst_q),
        .launch      (launch),
        .head_cmd    (head_cmd),
        .ub_req      (ub_req),
        .ub_addr     (ub_addr),
        .input_load  (input_load),
        .next_valid  (next_valid),
        .next_bf16   (next_bf16),
        .next_e5m2   (next_e5m2),
        .next_rows   (next_rows),
        .vector_valid(vector_valid),
        .vector_swap (vector_swap)
    );

    // input register
    logic [511:0] input_data;

    tile_input_reg u_input (
        .clk       (core_clk),
        .load      (input_load),
        .ub_rdata  (ub_rdata),
        .input_data(input_data)
    );

    // line clock gate
    logic line_clk;

    tile_line_clock u_line_clock (
        .clk         (core_clk),
        .rst         (rst_q),
        .scan_en     (scan_en_q),
        .next_valid  (next_valid),
        .vector_valid(vector_valid),
        .line_clk    (line_clk)
    );

    // conversion and pad zeroing
    logic [511:0] convert_data;

    tile_convert u_convert (
        .clk         (core_clk),
        .rst         (rst_q),
        .line_clk    (line_clk),
        .input_data  (input_data),
        .next_valid  (next_valid),
        .next_bf16   (next_bf16),
        .next_e5m2   (next_e5m2),
        .next_rows   (next_rows),
        .convert_data(convert_data)
    );

    // row skew
    tile_skew u_skew (
        .clk         (core_clk),
        .rst         (rst_q),
        .line_clk    (line_clk),
        .vector_valid(vector_valid),
        .vector_swap (vector_swap),
        .convert_data(convert_data),
        .row_data    (row_data),
        .row_valid   (row_valid),
        .row_swap    (row_swap)
    );

endmodule
