`timescale 1ns/1ps

module fourstate_tb;

    localparam realtime CORE_HALF    = 0.5ns;
    localparam realtime RING_HALF    = 2.0ns;
    localparam realtime TCK_HALF     = 10.0ns;
    localparam realtime CORE_RESET   = 64ns;
    localparam realtime RING_RESET   = 64ns;
    localparam realtime TAP_RESET    = 20ns;
    localparam int      CHECK_CYCLES = 1000;
    localparam int      READY_CYCLES = 6;

    // clocks
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic tck      = 1'b0;
    bit   tck_stopped;

    always #(CORE_HALF) core_clk = ~core_clk;

    // the ring clock and tck start off the core grid, since all three are
    // asynchronous
    initial begin
        #0.3ns;
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    initial begin
        #1.7ns;
        forever begin
            #(TCK_HALF);
            if (!tck_stopped) tck = ~tck;
        end
    end

    // resets start unknown, as at power-up, so that their assertion is an
    // edge for the asynchronously cleared TAP flops
    logic          core_rst_n;
    logic          ring_rst_n;
    logic          trst_n;

    logic          instr_ready;
    logic          dma_ready;
    logic [7:0]    ub_req;
    logic [111:0]  ub_addr;
    logic [4095:0] row_data;
    logic [255:0]  row_valid;
    logic [255:0]  row_swap;
    logic          wl_valid;
    logic          wl_last;
    logic          wl_fp8;
    logic [1023:0] wl_data;
    logic          ring_in_ready;
    logic          ring_out_valid;
    logic          ring_out_head;
    logic [31:0]   ring_out_data;
    logic          tdo;
    logic [31:0]   scan_out;

    sds dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .instr_valid   (1'b0),
        .instr_ready   (instr_ready),
        .instr_data    (128'd0),
        .dma_valid     (1'b0),
        .dma_ready     (dma_ready),
        .dma_data      (512'd0),
        .ub_req        (ub_req),
        .ub_addr       (ub_addr),
        .ub_rdata      (4096'd0),
        .row_data      (row_data),
        .row_valid     (row_valid),
        .row_swap      (row_swap),
        .wl_valid      (wl_valid),
        .wl_last       (wl_last),
        .wl_fp8        (wl_fp8),
        .wl_data       (wl_data),
        .ring_in_valid (1'b0),
        .ring_in_ready (ring_in_ready),
        .ring_in_head  (1'b0),
        .ring_in_data  (32'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_ready(1'b1),
        .ring_out_head (ring_out_head),
        .ring_out_data (ring_out_data),
        .ring_node_id  (4'd3),
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (1'b1),
        .tdi           (1'b0),
        .tdo           (tdo),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (32'd0),
        .scan_out      (scan_out)
    );

    // watched signals
    localparam int PORTS = 12;

`ifdef FOURSTATE_NETLIST
    localparam int WATCHED = PORTS;
`else
    localparam int WATCHED = PORTS + 7;
`endif

    string    watch_name [WATCHED];
    int       unknown_count [WATCHED];
    realtime  first_unknown [WATCHED];
    logic [WATCHED-1:0] watch_unknown;

    initial begin
        watch_name[0]  = "instr_ready";
        watch_name[1]  = "dma_ready";
        watch_name[2]  = "ub_req";
        watch_name[3]  = "row_valid";
        watch_name[4]  = "row_swap";
        watch_name[5]  = "wl_valid";
        watch_name[6]  = "wl_last";
        watch_name[7]  = "wl_fp8";
        watch_name[8]  = "ring_in_ready";
        watch_name[9]  = "ring_out_valid";
        watch_name[10] = "ring_out_head";
        watch_name[11] = "tdo";
`ifndef FOURSTATE_NETLIST
        watch_name[12] = "bist_req";
        watch_name[13] = "bist_mask";
        watch_name[14] = "bist_ack";
        watch_name[15] = "bist_select";
        watch_name[16] = "bist_status";
        watch_name[17] = "mem_ce";
        watch_name[18] = "mem_we";
`endif
    end

    always_comb begin
        watch_unknown[0]  = $isunknown(instr_ready);
        watch_unknown[1]  = $isunknown(dma_ready);
        watch_unknown[2]  = $isunknown(ub_req);
        watch_unknown[3]  = $isunknown(row_valid);
        watch_unknown[4]  = $isunknown(row_swap);
        watch_unknown[5]  = $isunknown(wl_valid);
        watch_unknown[6]  = $isunknown(wl_last);
        watch_unknown[7]  = $isunknown(wl_fp8);
        watch_unknown[8]  = $isunknown(ring_in_ready);
        watch_unknown[9]  = $isunknown(ring_out_valid);
        watch_unknown[10] = $isunknown(ring_out_head);
        watch_unknown[11] = $isunknown(tdo);
`ifndef FOURSTATE_NETLIST
        watch_unknown[12] = $isunknown(dut.bist_req);
        watch_unknown[13] = $isunknown(dut.bist_mask);
        watch_unknown[14] = $isunknown(dut.bist_ack);
        watch_unknown[15] = $isunknown(dut.bist_select);
        watch_unknown[16] = $isunknown(dut.bist_status);
        watch_unknown[17] = $isunknown(dut.mem_ce);
        watch_unknown[18] = $isunknown(dut.mem_we);
`endif
    end

    // macro accesses, counted by a monitor bound into every macro model
    int  macros_watched;
    int  macro_accesses;
    bit  checking;

    // sampling at the falling core_clk edge
    int  check_cycle;
    int  failures;

    always @(negedge core_clk) begin
        if (checking) begin
            for (int index = 0; index < WATCHED; index++) begin
                if (watch_unknown[index]) begin
                    if (unknown_count[index] == 0) first_unknown[index] = $realtime;
                    unknown_count[index]++;
                end
            end
            check_cycle++;
        end
    end

    // ready outputs after the resets end
    int      ready_cycles [3];
    bit      ready_seen [3];
    string   ready_name [3] = '{"instr_ready", "dma_ready", "ring_in_ready"};

    task automatic wait_ready(input int index, input int limit);
        for (int cycle = 1; cycle <= limit; cycle++) begin
            if (index == 2) @(posedge ring_clk);
            else @(posedge core_clk);
            #0.1ns;
            if ((index == 0 && instr_ready === 1'b1) || (index == 1 && dma_ready === 1'b1)
                    || (index == 2 && ring_in_ready === 1'b1)) begin
                ready_cycles[index] = cycle;
                ready_seen[index] = 1'b1;
                return;
            end
        end
    endtask

    // readies must stay high, since nothing is offered and BIST must not
    // take the macros
    int ready_drops;

    always @(negedge core_clk) begin
        if (checking && check_cycle > READY_CYCLES + 2) begin
            if (instr_ready !== 1'b1 || dma_ready !== 1'b1) ready_drops++;
        end
    end

    // reset sequence
    initial begin
        bit    start_unknown;
        string case_name;

        if (!$value$plusargs("case=%s", case_name)) case_name = "clocks_running";
        if (case_name != "clocks_running" && case_name != "tck_stopped") begin
            $display("FOURSTATE FAIL unknown case %s", case_name);
            $finish;
        end
        tck_stopped = case_name == "tck_stopped";
        $timeformat(-9, 1, " ns", 0);
        $display("FOURSTATE case %s", case_name);

        // a two-state run would pass every check below without meaning
        #1ns;
        start_unknown = $isunknown(ub_req) && $isunknown(row_valid);

        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        trst_n = 1'b0;

        fork
            begin
                #(TAP_RESET);
                trst_n = 1'b1;
            end
            begin
                #(RING_RESET);
                ring_rst_n = 1'b1;
            end
            begin
                #(CORE_RESET);
                core_rst_n = 1'b1;
            end
        join

        checking = 1'b1;

        fork
            wait_ready(0, READY_CYCLES);
            wait_ready(1, READY_CYCLES);
            wait_ready(2, READY_CYCLES);
        join

        wait (check_cycle >= CHECK_CYCLES);
        checking = 1'b0;

        // report
        if (start_unknown) begin
            $display("FOURSTATE start ub_req row_valid unknown before reset");
        end else begin
            failures++;
            $display("FOURSTATE start ub_req row_valid known before reset");
        end

        for (int index = 0; index < WATCHED; index++) begin
            if (unknown_count[index] == 0) begin
                $display("FOURSTATE known %s %0d cycles", watch_name[index], check_cycle);
            end else begin
                failures++;
                $display("FOURSTATE unknown %s in %0d of %0d cycles, first at %0t", watch_name[index],
                         unknown_count[index], check_cycle, first_unknown[index]);
            end
        end

        for (int index = 0; index < 3; index++) begin
            if (ready_seen[index]) begin
                $display("FOURSTATE rise %s %0d cycles after its reset", ready_name[index], ready_cycles[index]);
            end else begin
                failures++;
                $display("FOURSTATE late %s not high %0d cycles after its reset", ready_name[index], READY_CYCLES);
            end
        end

        if (ready_drops != 0) begin
            failures++;
            $display("FOURSTATE drop instr_ready or dma_ready low in %0d cycles", ready_drops);
        end else begin
            $display("FOURSTATE held instr_ready dma_ready");
        end

        $display("FOURSTATE macros %0d accesses %0d", macros_watched, macro_accesses);
        if (macros_watched != 16 || macro_accesses != 0) failures++;

        if (failures == 0) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL %0d", failures);
        end
        $finish;
    end

    // watchdog
    initial begin
        #(CORE_RESET + 2 * CHECK_CYCLES * 1ns);
        $display("FOURSTATE FAIL watchdog");
        $finish;
    end

endmodule

module fourstate_macro_monitor (
    input logic clk,
    input logic ce_in
);

    initial fourstate_tb.macros_watched++;

    always @(posedge clk) begin
        if (fourstate_tb.checking && ce_in !== 1'b0) fourstate_tb.macro_accesses++;
    end

endmodule

bind fakeram7_256x256 fourstate_macro_monitor u_fourstate_monitor (
    .clk  (clk),
    .ce_in(ce_in)
);
