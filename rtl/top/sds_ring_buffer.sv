module sds_ring_buffer (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic        in_head,
    input  logic [31:0] in_data,
    output logic        out_valid,
    output logic        out_head,
    output logic [31:0] out_data,
    input  logic        out_pop
);

    logic [32:0] entry_q [2];
    logic        write_ptr_q;
    logic        read_ptr_q;
    logic [1:0]  count_q;
    logic [1:0]  count_next;
    logic        ready_q;
    logic        push;
    logic        pop;

    // ready is a register loaded from the next count. a path from
    // ring_out_ready to ring_in_ready would close a loop through the ring.
    assign in_ready = ready_q & ~rst;
    assign push     = in_valid & in_ready;
    assign pop      = out_pop & out_valid;

    always_comb begin
        count_next = count_q;
        if (push & ~pop) begin
            count_next = count_q + 1'b1;
        end else if (pop & ~push) begin
            count_next = count_q - 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr_q <= 1'b0;
            read_ptr_q  <= 1'b0;
            count_q     <= '0;
            ready_q     <= 1'b0;
        end else begin
            if (push) begin
                write_ptr_q <= ~write_ptr_q;
            end
            if (pop) begin
                read_ptr_q <= ~read_ptr_q;
            end
            count_q <= count_next;
            ready_q <= (count_next != 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry_q[write_ptr_q] <= {in_head, in_data};
        end
    end

    assign out_valid = (count_q != 2'd0);
    assign out_head  = entry_q[read_ptr_q][32];
    assign out_data  = entry_q[read_ptr_q][31:0];

endmodule
