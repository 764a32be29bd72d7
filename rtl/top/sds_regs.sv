module sds_regs (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_access,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_error,

    input  logic        error_valid,
    input  logic [2:0]  error_cause,

    input  logic        queue_empty,
    input  logic        sequencer_idle,
    input  logic [1:0]  load_count,
    input  logic [1:0]  shadow_state,
    input  logic        bist_select,
    input  logic [11:0] fifo_half_lines
);

    localparam logic [7:0]  ADDR_ID          = 8'd0;
    localparam logic [7:0]  ADDR_STATUS      = 8'd1;
    localparam logic [7:0]  ADDR_ERROR_COUNT = 8'd2;
    localparam logic [7:0]  ADDR_ERROR_CAUSE = 8'd3;
    localparam logic [7:0]  ADDR_SCRATCH     = 8'd4;
    localparam logic [31:0] ID_VALUE         = 32'h5D50_0100;

    logic [15:0] error_count_q;
    logic [2:0]  error_cause_q;
    logic [31:0] scratch_q;
    logic [31:0] status;
    logic        clear_count;

    assign status = {13'd0, fifo_half_lines, bist_select, shadow_state, load_count,
                     sequencer_idle, queue_empty};

    assign clear_count = reg_access && reg_write && reg_addr == ADDR_ERROR_COUNT;

    // a clear and a new error in one cycle leave a count of one
    always_ff @(posedge clk) begin
        if (rst) begin
            error_count_q <= '0;
        end else if (clear_count) begin
            error_count_q <= {15'd0, error_valid};
        end else if (error_valid && error_count_q != 16'hFFFF) begin
            error_count_q <= error_count_q + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            error_cause_q <= '0;
        end else if (error_valid) begin
            error_cause_q <= error_cause;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            scratch_q <= '0;
        end else if (reg_access && reg_write && reg_addr == ADDR_SCRATCH) begin
            scratch_q <= reg_wdata;
        end
    end

    always_comb begin
        reg_rdata = '0;
        reg_error = 1'b0;
        case (reg_addr)
            ADDR_ID:          reg_rdata = ID_VALUE;
            ADDR_STATUS:      reg_rdata = status;
            ADDR_ERROR_COUNT: reg_rdata = {16'd0, error_count_q};
            ADDR_ERROR_CAUSE: reg_rdata = {29'd0, error_cause_q};
            ADDR_SCRATCH:     reg_rdata = scratch_q;
            default:          reg_error = 1'b1;
        endcase
    end

endmodule
