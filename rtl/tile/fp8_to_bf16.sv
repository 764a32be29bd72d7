module fp8_to_bf16 (
    input  logic [7:0]  fp8,
    input  logic        e5m2,
    output logic [15:0] bf16
);

    logic       sign;
    logic [3:0] e4m3_exponent;
    logic [2:0] e4m3_mantissa;
    logic [4:0] e5m2_exponent;
    logic [1:0] e5m2_mantissa;

    assign sign = fp8[7];
    assign e4m3_exponent = fp8[6:3];
    assign e4m3_mantissa = fp8[2:0];
    assign e5m2_exponent = fp8[6:2];
    assign e5m2_mantissa = fp8[1:0];

    // E4M3, bias 7, no infinity
    logic [7:0] e4m3_bf16_exponent;
    logic [6:0] e4m3_bf16_mantissa;

    always_comb begin
        e4m3_bf16_exponent = {4'd0, e4m3_exponent} + 8'd120;
        e4m3_bf16_mantissa = {e4m3_mantissa, 4'd0};
        if (e4m3_exponent == 4'd0) begin
            if (e4m3_mantissa[2]) begin
                e4m3_bf16_exponent = 8'd120;
                e4m3_bf16_mantissa = {e4m3_mantissa[1:0], 5'd0};
            end else if (e4m3_mantissa[1]) begin
                e4m3_bf16_exponent = 8'd119;
                e4m3_bf16_mantissa = {e4m3_mantissa[0], 6'd0};
            end else if (e4m3_mantissa[0]) begin
                e4m3_bf16_exponent = 8'd118;
                e4m3_bf16_mantissa = 7'd0;
            end else begin
                e4m3_bf16_exponent = 8'd0;
                e4m3_bf16_mantissa = 7'd0;
            end
        end else if (e4m3_exponent == 4'hF && e4m3_mantissa == 3'h7) begin
            e4m3_bf16_exponent = 8'hFF;
            e4m3_bf16_mantissa = 7'h40;
        end
    end

    // E5M2, bias 15
    logic [7:0] e5m2_bf16_exponent;
    logic [6:0] e5m2_bf16_mantissa;

    always_comb begin
        e5m2_bf16_exponent = {3'd0, e5m2_exponent} + 8'd112;
        e5m2_bf16_mantissa = {e5m2_mantissa, 5'd0};
        if (e5m2_exponent == 5'd0) begin
            if (e5m2_mantissa[1]) begin
                e5m2_bf16_exponent = 8'd112;
                e5m2_bf16_mantissa = {e5m2_mantissa[0], 6'd0};
            end else if (e5m2_mantissa[0]) begin
                e5m2_bf16_exponent = 8'd111;
                e5m2_bf16_mantissa = 7'd0;
            end else begin
                e5m2_bf16_exponent = 8'd0;
                e5m2_bf16_mantissa = 7'd0;
            end
        end else if (e5m2_exponent == 5'h1F) begin
            e5m2_bf16_exponent = 8'hFF;
            e5m2_bf16_mantissa = (e5m2_mantissa == 2'd0) ? 7'h00 : 7'h40;
        end
    end

    assign bf16 = e5m2 ? {sign, e5m2_bf16_exponent, e5m2_bf16_mantissa}
                       : {sign, e4m3_bf16_exponent, e4m3_bf16_mantissa};

endmodule
