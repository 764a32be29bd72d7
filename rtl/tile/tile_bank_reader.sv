module tile_bank_reader (
    input  logic        clk,
    input  logic        rst,
    input  logic        launch,
    input  logic [41:0] head_cmd,
    output logic        ub_req,
    output logic [13:0] ub_addr,
    output logic        input_load,
    output logic        next_valid,
    output logic        next_bf16,
    output logic        next_e5m2,
    output logic [5:0]  next_rows,
    output logic        vector_valid,
    output logic        vector_swap
);

    // head command fields
    logic [13:0] head_address;
    logic [15:0] head_count;
    logic [1:0]  head_format;
    logic [8:0]  head_rows;
    logic        head_swap;
    logic [5:0]  head_rows_active;

    assign head_address = head_cmd[13:0];
    assign head_count = head_cmd[29:14];
    assign head_format = head_cmd[31:30];
    assign head_rows = head_cmd[40:32];
    assign head_swap = head_cmd[41];

    assign head_rows_active = (head_rows[8:5] != 4'd0) ? 6'd32 : {1'b0, head_rows[4:0]};

    // vector slot sequencing
    // the slots still to issue, the current one included, are counted in two
    // bytes. The high byte takes a value decremented in advance, which keeps a
    // 16-bit borrow chain out of the cycle.
    logic        active;
    logic        odd_phase;
    logic [7:0]  count_low;
    logic [7:0]  count_high;
    logic [7:0]  count_high_less;
    logic [6:0]  address_low;
    logic [6:0]  address_high;
    logic [6:0]  address_high_more;
    logic        address_carry;
    logic        slot_bf16;
    logic        issue;
    logic        slot_odd;
    logic        slot_bf16_next;
    logic        slot_request;
    logic [13:0] request_address;

    assign issue = launch | active;
    assign slot_odd = ~launch & odd_phase;
    assign slot_bf16_next = launch ? (head_format == 2'd0) : slot_bf16;
    assign slot_request = issue & (slot_bf16_next | ~slot_odd);
    assign address_carry = (address_low == 7'h7F);
    assign request_address[6:0] = launch ? head_address[6:0] : address_low + 7'd1;
    assign request_address[13:7] = launch ? head_address[13:7] : (address_carry ? address_high_more : address_high);

    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
        end else if (launch) begin
            active <= (head_count != 16'd1);
        end else if (active) begin
            active <= ({count_high, count_low} != 16'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            count_low <= head_count[7:0];
            count_high <= head_count[15:8];
            count_high_less <= head_count[15:8] - 8'd1;
        end else if (active) begin
            count_low <= count_low - 8'd1;
            if (count_low == 8'd0) begin
                count_high <= count_high_less;
                count_high_less <= count_high_less - 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            odd_phase <= ~slot_odd;
        end
    end

    // the address is split like the count, with the high half incremented in
    // advance
    always_ff @(posedge clk) begin
        if (slot_request) begin
            address_low <= request_address[6:0];
            address_high <= request_address[13:7];
        end
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            address_high_more <= head_address[13:7] + 7'd1;
        end else if (slot_request && address_carry) begin
            address_high_more <= address_high_more + 7'd1;
        end
    end

    // request stage
    logic       slot_valid;
    logic       slot_swap;
    logic       slot_e5m2;
    logic [5:0] slot_rows;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
            slot_swap <= 1'b0;
            ub_req <= 1'b0;
            ub_addr <= '0;
        end else begin
            slot_valid <= issue;
            slot_swap <= launch & head_swap;
            ub_req <= slot_request;
            ub_addr <= slot_request ? request_address : 14'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            slot_bf16 <= (head_format == 2'd0);
            slot_e5m2 <= head_format[1];
            slot_rows <= head_rows_active;
        end
    end

    // delay to the convert stage
    // bank data is registered two cycles after its request and converted in
    // the cycle after that
    logic [2:0] valid_pipe;
    logic [2:0] swap_pipe;
    logic [1:0] request_pipe;
    logic [1:0] bf16_pipe;
    logic [1:0] e5m2_pipe;
    logic [5:0] rows_pipe [2];

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
            swap_pipe <= '0;
            request_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], slot_valid};
            swap_pipe <= {swap_pipe[1:0], slot_swap};
            request_pipe <= {request_pipe[0], ub_req};
        end
    end

    always_ff @(posedge clk) begin
        bf16_pipe <= {bf16_pipe[0], slot_bf16};
        e5m2_pipe <= {e5m2_pipe[0], slot_e5m2};
        rows_pipe[0] <= slot_rows;
        rows_pipe[1] <= rows_pipe[0];
    end

    assign input_load = request_pipe[1];
    assign next_valid = valid_pipe[1];
    assign next_bf16 = bf16_pipe[1];
    assign next_e5m2 = e5m2_pipe[1];
    assign next_rows = rows_pipe[1];
    assign vector_valid = valid_pipe[2];
    assign vector_swap = swap_pipe[2];

endmodule
