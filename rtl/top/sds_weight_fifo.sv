module sds_weight_fifo (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic          ready_rst,
    input  logic          block,

    input  logic          dma_valid,
    output logic          dma_ready,
    input  logic [511:0]  dma_data,

    input  logic          load_start,
    input  logic          load_fp8,

    output logic          wl_valid,
    output logic          wl_last,
    output logic          wl_fp8,
    output logic [1023:0] wl_data,

    output logic [11:0]   half_lines,
    output logic          idle,

    input  logic          bist_select,
    input  logic [15:0]   mem_ce,
    input  logic [15:0]   mem_we,
    input  logic [7:0]    mem_addr,
    input  logic          mem_wdata,
    output logic [4095:0] mem_rdata,
    input  logic          fifo_clear
);

    logic         dma_ready_q;
    logic         dma_push;
    logic [511:0] skid_data [2];
    logic         skid_write_slot_q;
    logic         skid_read_slot_q;
    logic [1:0]   skid_count_q;
    logic [1:0]   skid_count_next;

    logic [10:0]  write_half_q;
    logic [9:0]   read_line_q;
    logic [11:0]  held_q;
    logic [11:0]  held_next;
    logic [11:0]  total_q;
    logic [11:0]  total_next;
    logic         total_room;
    logic         room_after_push;
    logic         room_after_idle;
    logic         skid_room;
    logic         skid_used;
    logic         dma_push_q;

    logic         read_active_q;
    logic [9:0]   read_left_q;
    logic         read_fp8_q;
    logic         read_now;
    logic         read_last;
    logic         read_fp8;
    logic [1:0]   read_group;
    logic         write_now;
    logic [1:0]   write_group;

    logic [15:0]  pin_ce_q;
    logic [15:0]  pin_we_q;
    logic [7:0]   pin_addr_q [4];
    logic [511:0] pin_wdata_q;
    logic         pin_read_q;
    logic         pin_write_q;
    logic [1:0]   pin_group_q;
    logic         pin_last_q;
    logic         pin_fp8_q;

    logic         select_valid_q;
    logic [3:0]   select_group_q [4];
    logic         select_last_q;
    logic         select_fp8_q;
    logic [1023:0] line_data_q;
    logic         line_valid_q;
    logic         line_last_q;
    logic         line_fp8_q;
    logic [1023:0] wl_data_q;
    logic         wl_valid_q;
    logic         wl_last_q;
    logic         wl_fp8_q;

    logic [255:0] macro_rdata [16];
    logic [255:0] column_rdata [4];
    logic [511:0] macro_wdata;

    logic         pin_wdata_clk;
    logic         line_clk;
    logic         wl_clk;

    // dma input and skid buffer
    assign dma_ready = dma_ready_q & ~block;
    assign dma_push  = dma_valid & dma_ready;

    assign read_now    = load_start | read_active_q;
    assign read_group  = read_line_q[1:0];
    assign write_group = write_half_q[2:1];
    assign write_now   = skid_used
                       && !bist_select
                       && !(read_now && read_group == write_group);

    assign skid_used = skid_count_q != 2'd0 || dma_push_q;

    // held_q counts the accesses a cycle late, from the pin registers, to
    // keep the write choice off its carry chain. A load starts only after the
    // last read of the previous one has passed, so the lag only delays it.
    always_comb begin
        case ({pin_write_q, pin_read_q})
            2'b10:   held_next = held_q + 12'd1;
            2'b01:   held_next = held_q - 12'd2;
            2'b11:   held_next = held_q - 12'd1;
            default: held_next = held_q;
        endcase
        if (fifo_clear) begin
            held_next = '0;
        end
    end

    // skid_count_q and total_q leave out the beat taken at the last edge
    // (dma_push_q), so that dma_valid reaches only the entry clock gates and
    // dma_ready_q.
    assign skid_count_next = skid_count_q + {1'b0, dma_push_q} - {1'b0, write_now};
    assign total_next      = fifo_clear ? {10'd0, skid_count_next}
                                        : total_q + {11'd0, dma_push_q}
                                          - (read_now ? 12'd2 : 12'd0);
    assign skid_room       = dma_push ? skid_count_next == 2'd0 : skid_count_next != 2'd2;

    // room for one more beat
    assign room_after_push = dma_push_q ? total_q < 12'd2046 : total_q < 12'd2047;
    assign room_after_idle = dma_push_q ? total_q < 12'd2047 : total_q < 12'd2048;
    assign total_room      = fifo_clear
                          || read_now
                          || (dma_push ? room_after_push : room_after_idle);

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_write_slot_q <= 1'b0;
            skid_read_slot_q  <= 1'b0;
            skid_count_q     <= '0;
            dma_push_q       <= 1'b0;
            total_q          <= '0;
        end else begin
            if (dma_push) begin
                skid_write_slot_q <= ~skid_write_slot_q;
            end
            if (write_now) begin
                skid_read_slot_q <= ~skid_read_slot_q;
            end
            skid_count_q <= skid_count_next;
            dma_push_q   <= dma_push;
            total_q      <= total_next;
        end
    end

    // dma_ready_q leaves reset an edge before the fifo, since the skid buffer
    // can take a beat in its first cycle out of reset
    always_ff @(posedge clk) begin
        if (ready_rst) begin
            dma_ready_q <= 1'b0;
        end else begin
            dma_ready_q <= skid_room && total_room;
        end
    end

    // skid entries
    // Each entry has a gate per 64-bit slice. The enable comes from dma_valid
    // late in the cycle, and one gate for all 512 flops sat too far up the
    // clock tree to meet it.
    for (genvar entry = 0; entry < 2; entry++) begin : g_skid
        logic [511:0] data_q;

        for (genvar slice = 0; slice < 8; slice++) begin : g_slice
            logic slice_clk;

            sds_clock_gate u_gate (
                .clk        (clk),
                .enable     (dma_push && skid_write_slot_q == 1'(entry)),
                .test_enable(scan_en),
                .gated_clk  (slice_clk)
            );

            always_ff @(posedge slice_clk) begin
                data_q[64 * slice +: 64] <= dma_data[64 * slice +: 64];
            end
        end

        assign skid_data[entry] = data_q;
    end

    // pointers
    always_ff @(posedge clk) begin
        if (rst || fifo_clear) begin
            write_half_q <= '0;
            read_line_q  <= '0;
        end else begin
            if (write_now) begin
                write_half_q <= write_half_q + 11'd1;
            end
            if (read_now) begin
                read_line_q <= read_line_q + 10'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            held_q <= '0;
        end else begin
            held_q <= held_next;
        end
    end

    // read sequence of one tile
    assign read_last = read_active_q && read_left_q == 10'd1;
    assign read_fp8  = load_start ? load_fp8 : read_fp8_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_active_q <= 1'b0;
        end else if (load_start) begin
            read_active_q <= 1'b1;
        end else if (read_last) begin
            read_active_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_start) begin
            read_left_q <= load_fp8 ? 10'd511 : 10'd1023;
            read_fp8_q  <= load_fp8;
        end else if (read_active_q) begin
            read_left_q <= read_left_q - 10'd1;
        end
    end

    // macro pin registers
    always_ff @(posedge clk) begin
        if (rst) begin
            pin_ce_q    <= '0;
            pin_we_q    <= '0;
            pin_read_q  <= 1'b0;
            pin_write_q <= 1'b0;
        end else begin
            for (int group = 0; group < 4; group++) begin
                for (int macro = 0; macro < 4; macro++) begin
                    pin_ce_q[4*group+macro] <= (read_now && read_group == 2'(group))
                                            || (write_now && write_group == 2'(group)
                                                && write_half_q[0] == 1'(macro / 2));
                    pin_we_q[4*group+macro] <= write_now && write_group == 2'(group)
                                            && write_half_q[0] == 1'(macro / 2);
                end
            end
            pin_read_q  <= read_now;
            pin_write_q <= write_now;
        end
    end

    always_ff @(posedge clk) begin
        for (int group = 0; group < 4; group++) begin
            if (read_now && read_group == 2'(group)) begin
                pin_addr_q[group] <= read_line_q[9:2];
            end else if (write_now && write_group == 2'(group)) begin
                pin_addr_q[group] <= write_half_q[10:3];
            end
        end
        if (read_now) begin
            pin_group_q <= read_group;
            pin_last_q  <= read_last;
            pin_fp8_q   <= read_fp8;
        end
    end

    sds_clock_gate u_wdata_gate (
        .clk        (clk),
        .enable     (write_now),
        .test_enable(scan_en),
        .gated_clk  (pin_wdata_clk)
    );

    always_ff @(posedge pin_wdata_clk) begin
        pin_wdata_q <= skid_data[skid_read_slot_q];
    end

    // macros behind the bist mux
    assign macro_wdata = bist_select ? {512{mem_wdata}} : pin_wdata_q;

    for (genvar group = 0; group < 4; group++) begin : g_group
        for (genvar macro = 0; macro < 4; macro++) begin : g_macro
            localparam int INDEX = 4 * group + macro;

            weight_sram u_sram (
                .clk  (clk),
                .ce   (bist_select ? mem_ce[INDEX] : pin_ce_q[INDEX]),
                .we   (bist_select ? mem_we[INDEX] : pin_we_q[INDEX]),
                .addr (bist_select ? mem_addr : pin_addr_q[group]),
                .wdata(macro_wdata[256*(macro%2)+:256]),
                .rdata(macro_rdata[INDEX])
            );

            assign mem_rdata[256*INDEX+:256] = macro_rdata[INDEX];
        end
    end

    // group select, then the line register
    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid_q <= 1'b0;
        end else begin
            select_valid_q <= pin_read_q;
        end
    end

    // one copy of the select per macro column limits each bit to 256 loads
    always_ff @(posedge clk) begin
        if (pin_read_q) begin
            for (int column = 0; column < 4; column++) begin
                select_group_q[column] <= 4'b0001 << pin_group_q;
            end
            select_last_q <= pin_last_q;
            select_fp8_q  <= pin_fp8_q;
        end
    end

    always_comb begin
        for (int column = 0; column < 4; column++) begin
            column_rdata[column] = '0;
            for (int group = 0; group < 4; group++) begin
                column_rdata[column] |= {256{select_group_q[column][group]}}
                                      & macro_rdata[4*group+column];
            end
        end
    end

    sds_clock_gate u_line_gate (
        .clk        (clk),
        .enable     (select_valid_q),
        .test_enable(scan_en),
        .gated_clk  (line_clk)
    );

    always_ff @(posedge line_clk) begin
        line_data_q <= {column_rdata[3], column_rdata[2], column_rdata[1], column_rdata[0]};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            line_valid_q <= 1'b0;
            line_last_q  <= 1'b0;
            line_fp8_q   <= 1'b0;
        end else begin
            line_valid_q <= select_valid_q;
            line_last_q  <= select_valid_q && select_last_q;
            line_fp8_q   <= select_valid_q && select_fp8_q;
        end
    end

    // weight-load bus register
    sds_clock_gate u_wl_gate (
        .clk        (clk),
        .enable     (line_valid_q || wl_valid_q || rst),
        .test_enable(scan_en),
        .gated_clk  (wl_clk)
    );

    // the bus carries zero between beats, so the register also clocks once
    // after the last beat and throughout reset
    always_ff @(posedge wl_clk) begin
        wl_data_q <= (line_valid_q && !rst) ? line_data_q : '0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wl_valid_q <= 1'b0;
            wl_last_q  <= 1'b0;
            wl_fp8_q   <= 1'b0;
        end else begin
            wl_valid_q <= line_valid_q;
            wl_last_q  <= line_last_q;
            wl_fp8_q   <= line_fp8_q;
        end
    end

    assign wl_valid   = wl_valid_q;
    assign wl_last    = wl_last_q;
    assign wl_fp8     = wl_fp8_q;
    assign wl_data    = wl_data_q;
    assign half_lines = held_q;
    assign idle       = !skid_used
                     && held_q == '0
                     && !read_active_q
                     && !load_start
                     && !pin_read_q
                     && !pin_write_q
                     && !select_valid_q
                     && !line_valid_q
                     && !wl_valid_q;

endmodule
