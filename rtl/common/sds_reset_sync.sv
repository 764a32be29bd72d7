module sds_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst_sync
);

    // assertion and release both pass the synchronizer, so a reset never
    // starts part-way through a cycle of the domain
    logic rst_n_sync;

    sds_sync #(
        .STAGES(3)
    ) u_sync (
        .clk     (clk),
        .async_in(rst_n_async),
        .sync_out(rst_n_sync)
    );

    assign rst_sync = ~rst_n_sync;

endmodule
