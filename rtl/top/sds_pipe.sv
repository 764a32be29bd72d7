module sds_pipe #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 1
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

    logic             valid_q [STAGES];
    logic [WIDTH-1:0] data_q  [STAGES];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int stage = 0; stage < STAGES; stage++) begin
                valid_q[stage] <= 1'b0;
            end
        end else begin
            valid_q[0] <= in_valid;
            for (int stage = 1; stage < STAGES; stage++) begin
                valid_q[stage] <= valid_q[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            data_q[0] <= in_data;
        end
        for (int stage = 1; stage < STAGES; stage++) begin
            if (valid_q[stage-1]) begin
                data_q[stage] <= data_q[stage-1];
            end
        end
    end

    assign out_valid = valid_q[STAGES-1];
    assign out_data  = data_q[STAGES-1];

endmodule
