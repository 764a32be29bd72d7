module sds_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        bist_req,
    output logic [15:0] bist_mask,
    input  logic        bist_ack,
    input  logic [26:0] bist_status
);

    localparam logic [3:0]  IR_IDCODE       = 4'h2;
    localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
    localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
    localparam logic [31:0] IDCODE_VALUE    = 32'h15D5_0001;

    logic        test_logic_reset;
    logic        capture_dr;
    logic        shift_dr;
    logic        update_dr;
    logic        capture_ir;
    logic        shift_ir;
    logic        update_ir;

    logic [3:0]  ir_shift_q;
    logic [3:0]  instruction_q;
    logic [31:0] dr_shift_q;
    logic        start_q;
    logic [15:0] mask_q;
    logic        acknowledge_q;
    logic        tdo_q;

    logic        acknowledge_sync;
    logic        busy_sync;
    logic        done_sync;
    logic        refused_sync;
    logic        status_held;
    logic [26:0] status_capture;

    sds_tap_fsm u_fsm (
        .tck             (tck),
        .trst_n          (trst_n),
        .tms             (tms),
        .test_logic_reset(test_logic_reset),
        .capture_dr      (capture_dr),
        .shift_dr        (shift_dr),
        .update_dr       (update_dr),
        .capture_ir      (capture_ir),
        .shift_ir        (shift_ir),
        .update_ir       (update_ir)
    );

    // core to tck crossings
    sds_sync #(
        .STAGES(2)
    ) u_acknowledge_sync (
        .clk     (tck),
        .async_in(bist_ack),
        .sync_out(acknowledge_sync)
    );

    sds_sync #(
        .STAGES(2)
    ) u_busy_sync (
        .clk     (tck),
        .async_in(bist_status[0]),
        .sync_out(busy_sync)
    );

    sds_sync #(
        .STAGES(2)
    ) u_done_sync (
        .clk     (tck),
        .async_in(bist_status[1]),
        .sync_out(done_sync)
    );

    sds_sync #(
        .STAGES(2)
    ) u_refused_sync (
        .clk     (tck),
        .async_in(bist_status[2]),
        .sync_out(refused_sync)
    );

    // fail mask and address are held data, read only behind done or refused
    assign status_held    = done_sync | refused_sync;
    assign status_capture = {bist_status[26:3] & {24{status_held}}, refused_sync, done_sync, busy_sync};

    // instruction register
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift_q    <= IR_CAPTURE;
            instruction_q <= IR_IDCODE;
        end else begin
            if (capture_ir) begin
                ir_shift_q <= IR_CAPTURE;
            end else if (shift_ir) begin
                ir_shift_q <= {tdi, ir_shift_q[3:1]};
            end
            if (test_logic_reset) begin
                instruction_q <= IR_IDCODE;
            end else if (update_ir) begin
                instruction_q <= ir_shift_q;
            end
        end
    end

    // data registers share one shift register, entered at the selected length
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift_q <= '0;
        end else if (capture_dr) begin
            case (instruction_q)
                IR_IDCODE:       dr_shift_q <= IDCODE_VALUE;
                IR_MBIST_CTRL:   dr_shift_q <= {15'd0, mask_q, start_q};
                IR_MBIST_STATUS: dr_shift_q <= {5'd0, status_capture};
                default:         dr_shift_q <= '0;
            endcase
        end else if (shift_dr) begin
            case (instruction_q)
                IR_IDCODE:       dr_shift_q <= {tdi, dr_shift_q[31:1]};
                IR_MBIST_CTRL:   dr_shift_q <= {15'd0, tdi, dr_shift_q[16:1]};
                IR_MBIST_STATUS: dr_shift_q <= {5'd0, tdi, dr_shift_q[26:1]};
                default:         dr_shift_q <= {31'd0, tdi};
            endcase
        end
    end

    // start request
    // the start bit falls on the rising edge of the synchronized acknowledge,
    // so an acknowledge still high from the last start cannot cancel a new one
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_q       <= 1'b0;
            mask_q        <= '0;
            acknowledge_q <= 1'b0;
        end else begin
            acknowledge_q <= acknowledge_sync;
            if (update_dr && instruction_q == IR_MBIST_CTRL) begin
                mask_q <= dr_shift_q[16:1];
            end
            if (acknowledge_sync && !acknowledge_q) begin
                start_q <= 1'b0;
            end else if (update_dr && instruction_q == IR_MBIST_CTRL) begin
                start_q <= dr_shift_q[0];
            end
        end
    end

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q <= 1'b0;
        end else if (shift_dr) begin
            tdo_q <= dr_shift_q[0];
        end else if (shift_ir) begin
            tdo_q <= ir_shift_q[0];
        end else begin
            tdo_q <= 1'b0;
        end
    end

    assign tdo       = tdo_q;
    assign bist_req  = start_q;
    assign bist_mask = mask_q;

endmodule
