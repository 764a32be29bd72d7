module sds_sequencer #(
    parameter int CMD_PIPE_STAGES = 2
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        matmul_valid,
    input  logic [41:0] matmul_cmd,
    output logic        matmul_taken,

    input  logic        load_valid,
    input  logic        load_fp8,
    output logic        load_taken,

    input  logic [11:0] fifo_half_lines,
    input  logic        wl_last,

    output logic        cmd_valid,
    output logic [41:0] cmd_data,
    output logic        load_start,
    output logic        load_start_fp8,

    output logic [1:0]  shadow_state,
    output logic        idle
);

    // tile 0 starts a command 32 cycles after it arrives and puts vector 0
    // on row 0 five cycles after the start
    localparam int ROW0_DELAY     = CMD_PIPE_STAGES + 32 + 5;
    localparam int LOADER_LATENCY = 2;
    localparam int WL_GUARD       = 256;
    localparam int START_LIMIT    = 8;
    localparam int START_WINDOW   = 32;

    // load_start high in cycle X puts the first line on wl_* in cycle X + 4
    localparam int START_TO_BEAT = 4;

    // the hold counter puts a swap on row 0 exactly LOADER_LATENCY + 1 cycles
    // after wl_last, and the guard counter puts the next first beat exactly
    // WL_GUARD cycles after the swap on row 0
    localparam int SWAP_HOLD_FP8  = START_TO_BEAT + 512 + LOADER_LATENCY - ROW0_DELAY - 1;
    localparam int SWAP_HOLD_BF16 = START_TO_BEAT + 1024 + LOADER_LATENCY - ROW0_DELAY - 1;
    localparam int GUARD_START    = ROW0_DELAY + WL_GUARD - START_TO_BEAT - 1;
    localparam int GUARD_AT_ROW0  = GUARD_START - ROW0_DELAY;

    localparam logic [1:0] SHADOW_NONE    = 2'd0;
    localparam logic [1:0] SHADOW_LOADING = 2'd1;
    localparam logic [1:0] SHADOW_LOADED  = 2'd2;

    logic        cmd_valid_q;
    logic [41:0] cmd_data_q;
    logic [15:0] busy_q;
    logic        busy_done_q;
    logic [START_WINDOW-2:0] start_history_q;
    logic [3:0]  start_count_q;
    logic [1:0]  shadow_q;
    logic        swap_pending_q;
    logic [9:0]  swap_hold_q;
    logic        swap_hold_done_q;
    logic [8:0]  guard_q;
    logic        guard_done_q;
    logic        load_start_q;
    logic        load_start_fp8_q;

    logic        matmul_swap;
    logic        swap_ready;
    logic        tile_in_fifo;
    logic        swap_at_row0;

    assign matmul_swap = matmul_cmd[41];

    // swap issue
    assign swap_ready   = (shadow_q == SHADOW_LOADING || shadow_q == SHADOW_LOADED)
                        && !swap_pending_q
                        && swap_hold_done_q;
    assign matmul_taken = matmul_valid
                        && busy_done_q
                        && start_count_q < 4'(START_LIMIT)
                        && (!matmul_swap || swap_ready);

    // load start
    assign tile_in_fifo = load_fp8 ? fifo_half_lines >= 12'd1024 : fifo_half_lines >= 12'd2048;
    assign load_taken   = load_valid
                        && shadow_q == SHADOW_NONE
                        && guard_done_q
                        && tile_in_fifo;

    assign swap_at_row0 = swap_pending_q && guard_q == 9'(GUARD_AT_ROW0);

    always_ff @(posedge clk) begin
        if (rst) begin
            cmd_valid_q <= 1'b0;
        end else begin
            cmd_valid_q <= matmul_taken;
        end
    end

    always_ff @(posedge clk) begin
        if (matmul_taken) begin
            cmd_data_q <= matmul_cmd;
        end
    end

    // spacing by vector count, with each counter's zero kept in a flag of
    // its own to keep the compare out of the issue decision
    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q      <= '0;
            busy_done_q <= 1'b1;
        end else if (matmul_taken) begin
            busy_q      <= matmul_cmd[29:14] - 16'd1;
            busy_done_q <= matmul_cmd[29:14] == 16'd1;
        end else if (!busy_done_q) begin
            busy_q      <= busy_q - 16'd1;
            busy_done_q <= busy_q == 16'd1;
        end
    end

    // starts in the last 31 cycles
    always_ff @(posedge clk) begin
        if (rst) begin
            start_history_q <= '0;
            start_count_q   <= '0;
        end else begin
            start_history_q <= {start_history_q[START_WINDOW-3:0], matmul_taken};
            start_count_q   <= start_count_q + {3'd0, matmul_taken}
                             - {3'd0, start_history_q[START_WINDOW-2]};
        end
    end

    // shadow tile
    always_ff @(posedge clk) begin
        if (rst) begin
            shadow_q       <= SHADOW_NONE;
            swap_pending_q <= 1'b0;
        end else begin
            if (load_taken) begin
                shadow_q <= SHADOW_LOADING;
            end else if (shadow_q == SHADOW_LOADING && wl_last) begin
                shadow_q <= SHADOW_LOADED;
            end else if (shadow_q == SHADOW_LOADED && swap_at_row0) begin
                shadow_q <= SHADOW_NONE;
            end

            if (matmul_taken && matmul_swap) begin
                swap_pending_q <= 1'b1;
            end else if (swap_at_row0) begin
                swap_pending_q <= 1'b0;
            end
        end
    end

    // earliest swap issue after a load start
    always_ff @(posedge clk) begin
        if (rst) begin
            swap_hold_q      <= '0;
            swap_hold_done_q <= 1'b1;
        end else if (load_taken) begin
            swap_hold_q      <= load_fp8 ? 10'(SWAP_HOLD_FP8) : 10'(SWAP_HOLD_BF16);
            swap_hold_done_q <= 1'b0;
        end else if (!swap_hold_done_q) begin
            swap_hold_q      <= swap_hold_q - 10'd1;
            swap_hold_done_q <= swap_hold_q == 10'd1;
        end
    end

    // guard from a swap issue to the next load start
    always_ff @(posedge clk) begin
        if (rst) begin
            guard_q      <= '0;
            guard_done_q <= 1'b1;
        end else if (matmul_taken && matmul_swap) begin
            guard_q      <= 9'(GUARD_START);
            guard_done_q <= 1'b0;
        end else if (!guard_done_q) begin
            guard_q      <= guard_q - 9'd1;
            guard_done_q <= guard_q == 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            load_start_q <= 1'b0;
        end else begin
            load_start_q <= load_taken;
        end
    end

    always_ff @(posedge clk) begin
        if (load_taken) begin
            load_start_fp8_q <= load_fp8;
        end
    end

    assign cmd_valid      = cmd_valid_q;
    assign cmd_data       = cmd_data_q;
    assign load_start     = load_start_q;
    assign load_start_fp8 = load_start_fp8_q;
    assign shadow_state   = shadow_q;
    assign idle           = !matmul_valid
                         && !cmd_valid_q
                         && busy_done_q
                         && !load_valid
                         && !load_start_q
                         && shadow_q != SHADOW_LOADING;

endmodule
