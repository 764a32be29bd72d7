module tile_cmd_queue (
    input  logic        clk,
    input  logic        rst,
    input  logic        cmd_in_valid,
    input  logic [41:0] cmd_in_data,
    output logic        launch,
    output logic [41:0] head_cmd,
    output logic        cmd_out_valid,
    output logic [41:0] cmd_out_data
);

    // command input register
    logic        cmd_valid_q;
    logic [41:0] cmd_data_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            cmd_valid_q <= 1'b0;
        end else begin
            cmd_valid_q <= cmd_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        cmd_data_q <= cmd_in_data;
    end

    // arrival delay line
    // a command that arrives in cycle C starts in cycle C + 32. It is launched
    // a cycle earlier, so that ub_req and cmd_out leave from registers.
    localparam int LAUNCH_STAGE = 29;

    logic [LAUNCH_STAGE:0] arrival_line;
    logic                  queue_launch;
    logic                  reader_launch;

    always_ff @(posedge clk) begin
        if (rst) begin
            arrival_line <= '0;
            reader_launch <= 1'b0;
        end else begin
            arrival_line <= {arrival_line[LAUNCH_STAGE-1:0], cmd_valid_q};
            reader_launch <= arrival_line[LAUNCH_STAGE-1];
        end
    end

    // the last stage is doubled to halve the fanout of each copy
    assign queue_launch = arrival_line[LAUNCH_STAGE];
    assign launch = reader_launch;

    // command storage
    localparam int DEPTH = 8;

    logic [41:0] entry [DEPTH];
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [2:0]  read_ptr_ahead;

    always_ff @(posedge clk) begin
        if (cmd_valid_q) begin
            entry[write_ptr] <= cmd_data_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            read_ptr_ahead <= 3'd1;
        end else begin
            if (cmd_valid_q) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (queue_launch) begin
                read_ptr <= read_ptr_ahead;
                read_ptr_ahead <= read_ptr_ahead + 3'd1;
            end
        end
    end

    // the head is read a cycle ahead to keep the read multiplexer out of the
    // launch paths. An entry is always written long before it is read.
    always_ff @(posedge clk) begin
        head_cmd <= queue_launch ? entry[read_ptr_ahead] : entry[read_ptr];
    end

    // command to the tile below
    logic [8:0] head_rows;
    logic [8:0] rows_below;

    assign head_rows = head_cmd[40:32];

    always_comb begin
        rows_below = '0;
        if (head_rows[8:5] != 4'd0) begin
            rows_below = {head_rows[8:5] - 4'd1, head_rows[4:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cmd_out_valid <= 1'b0;
        end else begin
            cmd_out_valid <= queue_launch;
        end
    end

    // forwarded data is zero between commands to keep the long wires quiet
    always_ff @(posedge clk) begin
        if (queue_launch) begin
            cmd_out_data <= {head_cmd[41], rows_below, head_cmd[31:0]};
        end else begin
            cmd_out_data <= '0;
        end
    end

endmodule
