module tile_input_reg (
    input  logic         clk,
    input  logic         load,
    input  logic [511:0] ub_rdata,
    output logic [511:0] input_data
);

    // the upper half moves down in every cycle without a load. The second
    // vector of an FP8 word is then in the low half in the cycle after the
    // first, and the converter needs no selection between halves.
    always_ff @(posedge clk) begin
        if (load) begin
            input_data[511:256] <= ub_rdata[511:256];
        end
    end

    always_ff @(posedge clk) begin
        input_data[255:0] <= load ? ub_rdata[255:0] : input_data[511:256];
    end

endmodule
