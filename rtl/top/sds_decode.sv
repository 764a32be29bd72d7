module sds_decode (
    input  logic        clk,
    input  logic        rst,

    input  logic [45:0] instr_in,
    output logic [45:0] entry_out,

    input  logic        head_valid,
    input  logic [45:0] head_entry,
    output logic        head_pop,

    output logic        matmul_valid,
    output logic [41:0] matmul_cmd,
    input  logic        matmul_taken,

    output logic        load_valid,
    output logic        load_fp8,
    output logic [1:0]  load_count,
    input  logic        load_taken,

    output logic        error_valid,
    output logic [2:0]  error_cause
);

    localparam logic [3:0] OP_MATMUL      = 4'd1;
    localparam logic [3:0] OP_WEIGHT_LOAD = 4'd2;

    logic [3:0]  in_opcode;
    logic [15:0] in_count;
    logic [1:0]  in_format;
    logic [8:0]  in_rows;
    logic [2:0]  in_cause;

    logic [2:0]  static_cause;
    logic        is_load;
    logic [41:0] fields;
    logic        swap;
    logic [2:0]  cause;
    logic        illegal;
    logic        take_matmul;
    logic        take_load;

    logic [1:0]  matmul_count_q;
    logic [41:0] matmul_cmd_q [2];
    logic [1:0]  load_count_q;
    logic        load_fp8_q [2];
    logic [1:0]  unclaimed_q;
    logic        error_valid_q;
    logic [2:0]  error_cause_q;

    // causes 1 to 4 need no state, so they are found as the instruction
    // enters the queue and stored with it
    assign in_opcode = instr_in[3:0];
    assign in_count  = instr_in[33:18];
    assign in_format = instr_in[35:34];
    assign in_rows   = instr_in[44:36];

    always_comb begin
        in_cause = 3'd0;
        if (in_opcode != OP_MATMUL && in_opcode != OP_WEIGHT_LOAD) begin
            in_cause = 3'd1;
        end else if (in_opcode == OP_MATMUL && in_count == 16'd0) begin
            in_cause = 3'd2;
        end else if (in_opcode == OP_MATMUL && (in_rows == 9'd0 || in_rows > 9'd256)) begin
            in_cause = 3'd3;
        end else if (in_opcode == OP_MATMUL && in_format == 2'd3) begin
            in_cause = 3'd4;
        end
    end

    // the instruction fields from bit 4 up are laid out as the tile command
    assign entry_out = {in_cause, in_opcode == OP_WEIGHT_LOAD, instr_in[45:4]};

    // head of the queue
    assign static_cause = head_entry[45:43];
    assign is_load      = head_entry[42];
    assign fields       = head_entry[41:0];
    assign swap         = fields[41];

    always_comb begin
        cause = static_cause;
        if (static_cause == 3'd0) begin
            if (!is_load && swap && unclaimed_q == 2'd0) begin
                cause = 3'd5;
            end else if (is_load && unclaimed_q == 2'd3) begin
                cause = 3'd6;
            end
        end
    end

    assign illegal     = head_valid & (cause != 3'd0);
    assign take_matmul = head_valid & ~illegal & ~is_load & (~matmul_count_q[1] | matmul_taken);
    assign take_load   = head_valid & ~illegal & is_load & (load_count_q != 2'd2 | load_taken);
    assign head_pop    = illegal | take_matmul | take_load;

    // matmul issue queue
    // Two entries, and a new command enters in the cycle in which the
    // sequencer takes one, so that commands of one vector start back to back
    // and a weight load behind them is decoded in time.
    always_ff @(posedge clk) begin
        if (rst) begin
            matmul_count_q <= 2'd0;
        end else begin
            matmul_count_q <= matmul_count_q + {1'b0, take_matmul} - {1'b0, matmul_taken};
        end
    end

    always_ff @(posedge clk) begin
        if (matmul_taken && matmul_count_q[1]) begin
            matmul_cmd_q[0] <= matmul_cmd_q[1];
        end else if (take_matmul && (matmul_count_q == 2'd0 || matmul_taken)) begin
            matmul_cmd_q[0] <= fields;
        end
        if (take_matmul) begin
            matmul_cmd_q[1] <= fields;
        end
    end

    // weight queue
    always_ff @(posedge clk) begin
        if (rst) begin
            load_count_q <= 2'd0;
        end else begin
            load_count_q <= load_count_q + {1'b0, take_load} - {1'b0, load_taken};
        end
    end

    always_ff @(posedge clk) begin
        if (load_taken) begin
            load_fp8_q[0] <= load_fp8_q[1];
        end
        if (take_load) begin
            load_fp8_q[load_count_q[1] | (load_count_q[0] & ~load_taken)] <= fields[0];
        end
    end

    // unclaimed weight loads
    always_ff @(posedge clk) begin
        if (rst) begin
            unclaimed_q <= 2'd0;
        end else if (take_load) begin
            unclaimed_q <= unclaimed_q + 2'd1;
        end else if (take_matmul && swap) begin
            unclaimed_q <= unclaimed_q - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            error_valid_q <= 1'b0;
        end else begin
            error_valid_q <= illegal;
        end
    end

    always_ff @(posedge clk) begin
        if (illegal) begin
            error_cause_q <= cause;
        end
    end

    assign matmul_valid = matmul_count_q != 2'd0;
    assign matmul_cmd   = matmul_cmd_q[0];
    assign load_valid   = load_count_q != 2'd0;
    assign load_fp8     = load_fp8_q[0];
    assign load_count   = load_count_q;
    assign error_valid  = error_valid_q;
    assign error_cause  = error_cause_q;

endmodule
