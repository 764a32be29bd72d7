module sds_bist (
    input  logic          core_clk,
    input  logic          core_rst,
    input  logic          bist_req,
    input  logic [15:0]   bist_mask,
    output logic          bist_ack,
    output logic [26:0]   bist_status,
    input  logic          block_idle,
    output logic          bist_select,
    output logic          bist_claim,
    output logic [15:0]   mem_ce,
    output logic [15:0]   mem_we,
    output logic [7:0]    mem_addr,
    output logic          mem_wdata,
    input  logic [4095:0] mem_rdata,
    output logic          fifo_clear
);

    typedef enum logic [1:0] {
        BIST_IDLE,
        BIST_CLAIM,
        BIST_RUN,
        BIST_DRAIN
    } bist_state_t;

    logic          request_sync;
    logic          armed_q;
    logic          acknowledge_q;
    logic          request_new;
    logic          decide;
    logic          run_start;
    logic          run_refuse;

    bist_state_t   state_q;
    logic [15:0]   mask_q;
    logic [2:0]    element_q;
    logic [7:0]    step_q;
    logic          write_phase_q;
    logic [1:0]    drain_count_q;

    logic          element_pair;
    logic          element_down;
    logic          op_write;
    logic          op_value;
    logic          element_done;
    logic          run_last;

    logic          bist_select_q;
    logic          done_q;
    logic          refused_q;
    logic [15:0]   fail_q;
    logic [7:0]    first_addr_q;
    logic          fifo_clear_q;

    logic [15:0]   mem_ce_q;
    logic [15:0]   mem_we_q;
    logic [7:0]    mem_addr_q;
    logic          mem_wdata_q;
    logic          read_issue_q;

    logic          read_valid_q;
    logic          expect_q;
    logic [7:0]    read_addr_q;
    logic [255:0]  group_mismatch;
    logic [255:0]  group_fail_q;
    logic [7:0]    group_addr_q;
    logic [15:0]   macro_fail;

    // start request from the tap
    sds_sync #(
        .STAGES(2)
    ) u_request_sync (
        .clk     (core_clk),
        .async_in(bist_req),
        .sync_out(request_sync)
    );

    // a request that is already high when the core leaves reset is answered
    // as refused, so that a core reset never starts a run from an old start.
    // a request made during a run waits for the run to end.
    // the claim cycle holds the ready outputs low before idle is judged, so
    // no transfer offered at the ports can reach the start decision.
    assign request_new = request_sync & ~acknowledge_q & (state_q == BIST_IDLE);
    assign decide      = (state_q == BIST_CLAIM);
    assign run_start   = decide & armed_q & block_idle;
    assign run_refuse  = decide & ~(armed_q & block_idle);

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            armed_q       <= 1'b0;
            acknowledge_q <= 1'b0;
        end else begin
            if (!request_sync) begin
                armed_q <= 1'b1;
            end
            if (decide) begin
                acknowledge_q <= 1'b1;
            end else if (!request_sync) begin
                acknowledge_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (run_start) begin
            mask_q <= bist_mask;
        end
    end

    // march c- elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    assign element_pair = (element_q != 3'd0) && (element_q != 3'd5);
    assign element_down = (element_q == 3'd3) || (element_q == 3'd4);
    assign op_write     = (element_q == 3'd0) || write_phase_q;
    assign op_value     = op_write ? ((element_q == 3'd1) || (element_q == 3'd3)) :
                                     ((element_q == 3'd2) || (element_q == 3'd4));
    assign element_done = (step_q == 8'd255) & (~element_pair | write_phase_q);
    assign run_last     = element_done & (element_q == 3'd5);

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            state_q       <= BIST_IDLE;
            element_q     <= '0;
            step_q        <= '0;
            write_phase_q <= 1'b0;
            drain_count_q <= '0;
        end else begin
            case (state_q)
                BIST_IDLE: begin
                    if (request_new) begin
                        state_q <= BIST_CLAIM;
                    end
                end
                BIST_CLAIM: begin
                    if (run_start) begin
                        state_q       <= BIST_RUN;
                        element_q     <= '0;
                        step_q        <= '0;
                        write_phase_q <= 1'b0;
                    end else begin
                        state_q <= BIST_IDLE;
                    end
                end
                BIST_RUN: begin
                    if (element_pair && !write_phase_q) begin
                        write_phase_q <= 1'b1;
                    end else begin
                        write_phase_q <= 1'b0;
                        if (run_last) begin
                            state_q       <= BIST_DRAIN;
                            drain_count_q <= '0;
                        end else if (element_done) begin
                            element_q <= element_q + 1'b1;
                        end
                        step_q <= step_q + 1'b1;
                    end
                end
                default: begin
                    drain_count_q <= drain_count_q + 1'b1;
                    if (drain_count_q == 2'd2) begin
                        state_q <= BIST_IDLE;
                    end
                end
            endcase
        end
    end

    // macro ports
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            mem_ce_q     <= '0;
            mem_we_q     <= '0;
            read_issue_q <= 1'b0;
        end else begin
            mem_ce_q     <= (state_q == BIST_RUN) ? mask_q : '0;
            mem_we_q     <= (state_q == BIST_RUN && op_write) ? mask_q : '0;
            read_issue_q <= (state_q == BIST_RUN) && !op_write;
        end
    end

    always_ff @(posedge core_clk) begin
        mem_addr_q  <= element_down ? ~step_q : step_q;
        mem_wdata_q <= op_value;
    end

    // compare pipeline
    // read data is valid only in the cycle after the read, and the first
    // stage takes it in that cycle alone
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= read_issue_q;
        end
    end

    always_ff @(posedge core_clk) begin
        expect_q    <= mem_wdata_q;
        read_addr_q <= mem_addr_q;
    end

    always_comb begin
        for (int group = 0; group < 256; group++) begin
            group_mismatch[group] = expect_q ? ~&mem_rdata[16*group +: 16] : |mem_rdata[16*group +: 16];
        end
    end

    always_ff @(posedge core_clk) begin
        group_fail_q <= read_valid_q ? group_mismatch : '0;
        group_addr_q <= read_addr_q;
    end

    always_comb begin
        for (int macro = 0; macro < 16; macro++) begin
            macro_fail[macro] = mask_q[macro] & |group_fail_q[16*macro +: 16];
        end
    end

    // status
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            bist_select_q <= 1'b0;
            done_q        <= 1'b0;
            refused_q     <= 1'b0;
            fail_q        <= '0;
            first_addr_q  <= '0;
            fifo_clear_q  <= 1'b0;
        end else begin
            fifo_clear_q <= 1'b0;
            if (run_start || run_refuse) begin
                bist_select_q <= run_start;
                done_q        <= 1'b0;
                refused_q     <= run_refuse;
                fail_q        <= '0;
                first_addr_q  <= '0;
            end else if (state_q == BIST_RUN || state_q == BIST_DRAIN) begin
                fail_q <= fail_q | macro_fail;
                if (fail_q == '0 && macro_fail != '0) begin
                    first_addr_q <= group_addr_q;
                end
                // the fifo is cleared in the last cycle of ownership, before
                // instr_ready and dma_ready can rise again
                if (state_q == BIST_DRAIN && drain_count_q == 2'd1) begin
                    fifo_clear_q <= 1'b1;
                end
                if (state_q == BIST_DRAIN && drain_count_q == 2'd2) begin
                    bist_select_q <= 1'b0;
                    done_q        <= 1'b1;
                end
            end
        end
    end

    assign bist_ack    = acknowledge_q;
    assign bist_status = {first_addr_q, fail_q, refused_q, done_q, bist_select_q};
    assign bist_select = bist_select_q;
    assign bist_claim  = decide;
    assign mem_ce      = mem_ce_q;
    assign mem_we      = mem_we_q;
    assign mem_addr    = mem_addr_q;
    assign mem_wdata   = mem_wdata_q;
    assign fifo_clear  = fifo_clear_q;

endmodule
