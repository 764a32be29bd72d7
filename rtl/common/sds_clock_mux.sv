module sds_clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select_test,
    output logic clk_out
);

    // kit cells, because a behavioural mux may gain a consensus term that
    // passes clk_test whatever the select holds
    logic select_func;

    INVx2_ASAP7_75t_R u_select_inv (
        .A(select_test),
        .Y(select_func)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1(clk_test),
        .A2(select_test),
        .B1(clk_func),
        .B2(select_func),
        .Y (clk_out)
    );

endmodule
