module sds_ring_access (
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        request,
    output logic        acknowledge,
    output logic        reg_access,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error,
    output logic [31:0] read_data,
    output logic        read_error
);

    logic        request_sync;
    logic        armed_q;
    logic        access_q;
    logic        acknowledge_q;
    logic [31:0] read_data_q;
    logic        read_error_q;

    sds_sync #(
        .STAGES(2)
    ) u_request_sync (
        .clk     (core_clk),
        .async_in(request),
        .sync_out(request_sync)
    );

    // after a core reset a request is taken only once it has been seen low,
    // so a request left over from before the reset is never executed
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            armed_q       <= 1'b0;
            access_q      <= 1'b0;
            acknowledge_q <= 1'b0;
        end else begin
            if (!request_sync) begin
                armed_q <= 1'b1;
            end
            access_q <= request_sync & armed_q & ~acknowledge_q & ~access_q;
            if (access_q) begin
                acknowledge_q <= 1'b1;
            end else if (!request_sync) begin
                acknowledge_q <= 1'b0;
            end
        end
    end

    // read data is held for the ring side until the next access
    always_ff @(posedge core_clk) begin
        if (access_q) begin
            read_data_q  <= reg_rdata;
            read_error_q <= reg_error;
        end
    end

    assign acknowledge = acknowledge_q;
    // no register access in the cycle in which the core reset asserts
    assign reg_access  = access_q & ~core_rst;
    assign read_data   = read_data_q;
    assign read_error  = read_error_q;

endmodule
