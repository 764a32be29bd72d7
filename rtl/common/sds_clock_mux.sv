module sds_clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select_test,
    output logic clk_out
);

    // static select: test_mode only changes with both clocks stopped
    assign clk_out = select_test ? clk_test : clk_func;

endmodule
