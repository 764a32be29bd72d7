module sds_instr_queue #(
    parameter int DEPTH = 16,
    parameter int WIDTH = 46
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             ready_rst,
    input  logic             block,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_pop,
    output logic             empty
);

    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [WIDTH-1:0]      entry_q [DEPTH];
    logic [DEPTH-1:0]      write_select_q;
    logic [DEPTH-1:0]      read_select_q;
    logic [COUNT_BITS-1:0] count_q;
    logic [COUNT_BITS-1:0] count_after_pop;
    logic                  push_q;
    logic                  ready_q;
    logic                  push;
    logic                  pop;

    assign in_ready = ready_q & ~block;
    assign push     = in_valid & in_ready;
    assign pop      = out_pop & out_valid;

    // count_q leaves out the entry written at the last edge (push_q), so
    // that instr_valid reaches only the pointer and ready_q
    assign count_after_pop = count_q + {{(COUNT_BITS-1){1'b0}}, push_q}
                           - {{(COUNT_BITS-1){1'b0}}, pop};

    // one-hot pointers
    always_ff @(posedge clk) begin
        if (rst) begin
            write_select_q <= DEPTH'(1);
            read_select_q  <= DEPTH'(1);
            count_q        <= '0;
            push_q         <= 1'b0;
        end else begin
            if (push) begin
                write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
            end
            if (pop) begin
                read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
            end
            count_q <= count_after_pop;
            push_q  <= push;
        end
    end

    // ready_q leaves reset an edge before the queue, since the queue can take
    // an entry in its first cycle out of reset
    always_ff @(posedge clk) begin
        if (ready_rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= push ? count_after_pop < COUNT_BITS'(DEPTH - 1)
                            : count_after_pop < COUNT_BITS'(DEPTH);
        end
    end

    // the slot under the write pointer is free whenever ready_q is set, so it
    // is written without waiting for instr_valid
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (ready_q && write_select_q[slot]) begin
                entry_q[slot] <= in_data;
            end
        end
    end

    always_comb begin
        out_data = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            out_data |= {WIDTH{read_select_q[slot]}} & entry_q[slot];
        end
    end

    assign out_valid = count_q != '0 || push_q;
    assign empty     = !out_valid;

endmodule
