module sds_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic [3:0]  node_id,
    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic        ring_in_head,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    input  logic        ring_out_ready,
    output logic        ring_out_head,
    output logic [31:0] ring_out_data,
    input  logic        core_clk,
    input  logic        core_rst,
    output logic        reg_access,
    output logic        reg_write,
    output logic [7:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error
);

    typedef enum logic [1:0] {
        PACKET_NONE,
        PACKET_PASS,
        PACKET_LOCAL,
        PACKET_DROP
    } packet_state_t;

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_WAIT,
        ACCESS_REQUEST,
        ACCESS_RESPOND
    } access_state_t;

    typedef enum logic [1:0] {
        OUT_FLOW,
        OUT_RESPONSE_HEAD,
        OUT_RESPONSE_DATA
    } out_state_t;

    logic          flit_valid;
    logic          flit_head;
    logic [31:0]   flit_data;
    logic          flit_pop;
    logic          flit_for_node;
    logic          flit_request_here;
    logic          flit_response_here;
    logic          flit_forward;

    packet_state_t packet_state_q;
    access_state_t access_state_q;
    out_state_t    out_state_q;
    logic          pass_stalled_q;

    logic [3:0]    access_source_q;
    logic          access_write_q;
    logic [7:0]    access_addr_q;
    logic [31:0]   access_data_q;
    logic          response_error_q;
    logic          request_q;

    logic          packet_boundary;
    logic          response_start;
    logic          response_head_out;
    logic          response_data_out;
    logic          pass_out;
    logic [31:0]   response_header;

    logic          acknowledge;
    logic          acknowledge_sync;
    logic          core_rst_sync;
    logic [31:0]   core_read_data;
    logic          core_read_error;

    // input buffer
    sds_ring_buffer u_buffer (
        .clk      (ring_clk),
        .rst      (ring_rst),
        .in_valid (ring_in_valid),
        .in_ready (ring_in_ready),
        .in_head  (ring_in_head),
        .in_data  (ring_in_data),
        .out_valid(flit_valid),
        .out_head (flit_head),
        .out_data (flit_data),
        .out_pop  (flit_pop)
    );

    // flit decode
    assign flit_for_node      = flit_head & (flit_data[31:28] == node_id);
    assign flit_request_here  = flit_for_node & ~flit_data[23];
    assign flit_response_here = flit_for_node & flit_data[23];
    assign flit_forward       = flit_head ? ~flit_for_node : (packet_state_q == PACKET_PASS);

    // output selection
    // a response may not split a passing packet, and a passing flit that was
    // offered and not taken stays on the output until it is taken
    assign packet_boundary   = (packet_state_q != PACKET_PASS) | (flit_valid & flit_head);
    assign response_start    = (access_state_q == ACCESS_RESPOND) & (out_state_q == OUT_FLOW) &
                               packet_boundary & ~pass_stalled_q;
    assign response_head_out = response_start | (out_state_q == OUT_RESPONSE_HEAD);
    assign response_data_out = (out_state_q == OUT_RESPONSE_DATA);
    assign pass_out          = flit_valid & flit_forward & ~response_head_out & ~response_data_out;

    assign response_header = {access_source_q, node_id, 1'b1, access_write_q, response_error_q,
                              13'd0, access_addr_q};

    always_comb begin
        ring_out_valid = 1'b0;
        ring_out_head  = 1'b0;
        ring_out_data  = '0;
        if (response_head_out) begin
            ring_out_valid = 1'b1;
            ring_out_head  = 1'b1;
            ring_out_data  = response_header;
        end else if (response_data_out) begin
            ring_out_valid = 1'b1;
            ring_out_data  = access_data_q;
        end else if (pass_out) begin
            ring_out_valid = 1'b1;
            ring_out_head  = flit_head;
            ring_out_data  = flit_data;
        end
    end

    // a request for this node waits at the buffer head while an access is open
    always_comb begin
        flit_pop = 1'b0;
        if (flit_valid) begin
            if (flit_forward) begin
                flit_pop = pass_out & ring_out_ready;
            end else if (flit_request_here) begin
                flit_pop = (access_state_q == ACCESS_IDLE);
            end else begin
                flit_pop = 1'b1;
            end
        end
    end

    // packet parsing
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            packet_state_q <= PACKET_NONE;
            pass_stalled_q <= 1'b0;
        end else begin
            if (flit_pop) begin
                if (!flit_head) begin
                    packet_state_q <= PACKET_NONE;
                end else if (flit_request_here) begin
                    packet_state_q <= PACKET_LOCAL;
                end else if (flit_response_here) begin
                    packet_state_q <= PACKET_DROP;
                end else begin
                    packet_state_q <= PACKET_PASS;
                end
            end
            pass_stalled_q <= pass_out & ~ring_out_ready;
        end
    end

    // access and response
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            access_state_q <= ACCESS_IDLE;
            out_state_q    <= OUT_FLOW;
            request_q      <= 1'b0;
        end else begin
            case (access_state_q)
                ACCESS_IDLE: begin
                    if (flit_pop && !flit_head && packet_state_q == PACKET_LOCAL) begin
                        access_state_q <= ACCESS_WAIT;
                    end
                end
                ACCESS_WAIT: begin
                    if (core_rst_sync) begin
                        access_state_q <= ACCESS_RESPOND;
                    end else if (!acknowledge_sync) begin
                        request_q      <= 1'b1;
                        access_state_q <= ACCESS_REQUEST;
                    end
                end
                ACCESS_REQUEST: begin
                    if (acknowledge_sync || core_rst_sync) begin
                        request_q      <= 1'b0;
                        access_state_q <= ACCESS_RESPOND;
                    end
                end
                default: begin
                    if (response_data_out && ring_out_ready) begin
                        access_state_q <= ACCESS_IDLE;
                    end
                end
            endcase

            case (out_state_q)
                OUT_FLOW: begin
                    if (response_start) begin
                        out_state_q <= ring_out_ready ? OUT_RESPONSE_DATA : OUT_RESPONSE_HEAD;
                    end
                end
                OUT_RESPONSE_HEAD: begin
                    if (ring_out_ready) begin
                        out_state_q <= OUT_RESPONSE_DATA;
                    end
                end
                default: begin
                    if (ring_out_ready) begin
                        out_state_q <= OUT_FLOW;
                    end
                end
            endcase
        end
    end

    // access fields are held data for the core side and keep their values
    // through a ring reset, because the core may still be taking them
    always_ff @(posedge ring_clk) begin
        if (!ring_rst) begin
            if (flit_pop && flit_request_here) begin
                access_source_q <= flit_data[27:24];
                access_write_q  <= flit_data[22];
                access_addr_q   <= flit_data[7:0];
            end

            if (access_state_q == ACCESS_IDLE && flit_pop && !flit_head && packet_state_q == PACKET_LOCAL) begin
                access_data_q <= flit_data;
            end else if (access_state_q == ACCESS_WAIT && core_rst_sync) begin
                response_error_q <= 1'b1;
                if (!access_write_q) begin
                    access_data_q <= '0;
                end
            end else if (access_state_q == ACCESS_REQUEST && acknowledge_sync) begin
                response_error_q <= core_read_error;
                if (!access_write_q) begin
                    access_data_q <= core_read_data;
                end
            end else if (access_state_q == ACCESS_REQUEST && core_rst_sync) begin
                response_error_q <= 1'b1;
                if (!access_write_q) begin
                    access_data_q <= '0;
                end
            end
        end
    end

    // core side of the crossing
    sds_ring_access u_access (
        .core_clk   (core_clk),
        .core_rst   (core_rst),
        .request    (request_q),
        .acknowledge(acknowledge),
        .reg_access (reg_access),
        .reg_rdata  (reg_rdata),
        .reg_error  (reg_error),
        .read_data  (core_read_data),
        .read_error (core_read_error)
    );

    sds_sync #(
        .STAGES(2)
    ) u_acknowledge_sync (
        .clk     (ring_clk),
        .async_in(acknowledge),
        .sync_out(acknowledge_sync)
    );

    sds_sync #(
        .STAGES(2)
    ) u_core_rst_sync (
        .clk     (ring_clk),
        .async_in(core_rst),
        .sync_out(core_rst_sync)
    );

    assign reg_write = access_write_q;
    assign reg_addr  = access_addr_q;
    assign reg_wdata = access_data_q;

endmodule
