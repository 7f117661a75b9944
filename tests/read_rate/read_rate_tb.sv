`timescale 1ns / 1ps

module read_rate_tb;

    parameter int REQ_ENTRIES = 16;

    // 3.650 ns high and 3.649 ns low, so the period is 7.299 ns at 1 ps resolution
    localparam real HIGH_TIME = 3.650;
    localparam real LOW_TIME = 3.649;

    // request table bound up to 32 entries, read-return slots above
    localparam int BOUND = REQ_ENTRIES <= 32 ? 8 * REQ_ENTRIES - 21 : 242;

    localparam int WARM_UP = 3000;
    localparam int WINDOW = 6000;
    localparam int FILL_TRIP = 16;
    localparam int FILL_LIMIT = 5000;
    localparam int IDLE_CYCLES = 200;

    // The check region starts at DRAM line 0, so data lines from 0x40_0000
    // sit above it. Their first check line, 0x8_0000, is a multiple of 32.
    localparam logic [23:0] FIRST_LINE = 24'h40_0000;
    localparam int CHECK_LINES = 32;
    localparam int RUN_CHECK_LINES = 16;
    localparam logic [23:0] CHECK_REGION = 24'h20_0000;

    function automatic logic [23:0] fill_line(input int index);
        return FIRST_LINE + 24'(8 * index);
    endfunction

    function automatic logic [23:0] run_line(input int index);
        int check_line = CHECK_LINES - RUN_CHECK_LINES + index % RUN_CHECK_LINES;
        return FIRST_LINE + 24'(8 * check_line + (index / RUN_CHECK_LINES) % 8);
    endfunction

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_clk_en = 1'b0;
    logic [31:0] cycle = 0;

    logic        arb_rc_valid;
    wire         arb_rc_ready;
    logic [23:0] arb_rc_addr;
    logic [5:0]  arb_rc_id;
    wire         arb_rr_valid;
    wire  [5:0]  arb_rr_id;
    wire         arb_rr_last;
    wire         arb_rr_corrected;
    wire         arb_rr_error;
    wire         sch_cmd_valid;
    wire         sch_cmd_write;
    wire  [23:0] sch_cmd_addr;
    wire  [5:0]  sch_cmd_id;
    logic        sch_rd_valid;
    logic [5:0]  sch_rd_id;
    logic        sch_rd_last;

    larache_iecc #(
        .REQ_ENTRIES (REQ_ENTRIES)
    ) dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .reg_rst_n           (reg_rst_n),
        .reg_clk_en          (reg_clk_en),
        .scan_en             (1'b0),
        .scan_mode           (1'b0),
        .scan_in             (8'd0),
        .scan_out            (),
        .arb_wc_valid        (1'b0),
        .arb_wc_ready        (),
        .arb_wc_addr         (24'd0),
        .arb_wd_valid        (1'b0),
        .arb_wd_ready        (),
        .arb_wd_last         (1'b0),
        .arb_wd_data         (64'd0),
        .arb_wd_strb         (8'd0),
        .arb_wd_par          (8'd0),
        .arb_rc_valid        (arb_rc_valid),
        .arb_rc_ready        (arb_rc_ready),
        .arb_rc_addr         (arb_rc_addr),
        .arb_rc_id           (arb_rc_id),
        .arb_rr_valid        (arb_rr_valid),
        .arb_rr_ready        (1'b1),
        .arb_rr_id           (arb_rr_id),
        .arb_rr_last         (arb_rr_last),
        .arb_rr_corrected    (arb_rr_corrected),
        .arb_rr_error        (arb_rr_error),
        .arb_rr_data         (),
        .arb_rr_par          (),
        .sch_cmd_valid       (sch_cmd_valid),
        .sch_cmd_ready       (1'b1),
        .sch_cmd_write       (sch_cmd_write),
        .sch_cmd_addr        (sch_cmd_addr),
        .sch_cmd_id          (sch_cmd_id),
        .sch_wd_valid        (),
        .sch_wd_ready        (1'b1),
        .sch_wd_last         (),
        .sch_wd_data         (),
        .sch_rd_valid        (sch_rd_valid),
        .sch_rd_id           (sch_rd_id),
        .sch_rd_last         (sch_rd_last),
        .sch_rd_data         (64'd0),
        .axi_awvalid         (1'b0),
        .axi_awready         (),
        .axi_awaddr          (12'd0),
        .axi_wvalid          (1'b0),
        .axi_wready          (),
        .axi_wdata           (32'd0),
        .axi_wstrb           (4'd0),
        .axi_bvalid          (),
        .axi_bready          (1'b1),
        .axi_bresp           (),
        .axi_arvalid         (1'b0),
        .axi_arready         (),
        .axi_araddr          (12'd0),
        .axi_rvalid          (),
        .axi_rready          (1'b1),
        .axi_rdata           (),
        .axi_rresp           (),
        .alarm_parity        (),
        .alarm_memory        (),
        .alarm_uncorrectable (),
        .alarm_input         ()
    );

    // clock and register phase
    initial begin
        forever begin
            #(LOW_TIME) clk = 1'b1;
            #(HIGH_TIME) clk = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        reg_clk_en <= ~reg_clk_en;
    end

    // settings, changed at falling edges only
    logic        fill_on = 1'b0;
    logic        run_on = 1'b0;
    logic [31:0] start_cycle = 0;
    int          round_trip = FILL_TRIP;

    // The window is counted in edges from start_cycle, the first edge at
    // which the run's commands may be driven.
    function automatic logic in_window(input logic [31:0] edge_number);
        return run_on && edge_number - start_cycle >= WARM_UP
            && edge_number - start_cycle < WARM_UP + WINDOW;
    endfunction

    // arbiter, each read with the lowest free id
    logic [63:0] id_busy;
    int          fill_index;
    int          run_index;
    int          lines_returned;
    int          window_beats;
    int          flagged_beats;
    int          stray_beats;
    int          broken_lines;
    int          idless_cycles;
    int          line_beat;
    logic [5:0]  line_id;

    function automatic int lowest_free(input logic [63:0] busy);
        for (int i = 0; i < 64; i++) begin
            if (!busy[i]) begin
                return i;
            end
        end
        return -1;
    endfunction

    always @(posedge clk) begin
        logic [63:0] busy;
        int          id;

        if (!rst_n) begin
            id_busy <= '0;
            arb_rc_valid <= 1'b0;
            arb_rc_addr <= '0;
            arb_rc_id <= '0;
            fill_index <= 0;
            run_index <= 0;
            lines_returned <= 0;
            window_beats <= 0;
            flagged_beats <= 0;
            stray_beats <= 0;
            broken_lines <= 0;
            idless_cycles <= 0;
            line_beat <= 0;
            line_id <= '0;
        end else begin
            busy = id_busy;

            if (arb_rc_valid && arb_rc_ready) begin
                busy[arb_rc_id] = 1'b1;
            end

            if (arb_rr_valid) begin
                if (in_window(cycle)) begin
                    window_beats <= window_beats + 1;
                end
                if (arb_rr_corrected || arb_rr_error) begin
                    flagged_beats <= flagged_beats + 1;
                end
                if (!busy[arb_rr_id]) begin
                    stray_beats <= stray_beats + 1;
                end
                if (arb_rr_last != (line_beat == 7) || (line_beat != 0 && arb_rr_id != line_id)) begin
                    broken_lines <= broken_lines + 1;
                end
                line_id <= arb_rr_id;
                line_beat <= (line_beat + 1) % 8;
                if (arb_rr_last) begin
                    busy[arb_rr_id] = 1'b0;
                    lines_returned <= lines_returned + 1;
                end
            end
            id_busy <= busy;

            if (!arb_rc_valid || arb_rc_ready) begin
                id = lowest_free(busy);
                arb_rc_valid <= 1'b0;
                if (id >= 0 && run_on) begin
                    arb_rc_valid <= 1'b1;
                    arb_rc_id <= 6'(id);
                    arb_rc_addr <= run_line(run_index);
                    run_index <= run_index + 1;
                end else if (id >= 0 && fill_on && fill_index < CHECK_LINES) begin
                    arb_rc_valid <= 1'b1;
                    arb_rc_id <= 6'(id);
                    arb_rc_addr <= fill_line(fill_index);
                    fill_index <= fill_index + 1;
                end else if (run_on) begin
                    idless_cycles <= idless_cycles + 1;
                end
            end
        end
    end

    // scheduler, first beat round_trip edges after the edge that took the command
    typedef struct packed {
        logic [5:0]  id;
        logic [31:0] due;
    } pending_t;

    pending_t    pending [$];
    logic [63:0] sch_busy;
    int          sch_beat;
    int          reused_ids;
    int          run_commands;
    int          other_commands;

    always @(posedge clk) begin
        pending_t    read;
        logic [63:0] busy;

        if (!rst_n) begin
            pending.delete();
            sch_busy <= '0;
            sch_beat <= 0;
            reused_ids <= 0;
            run_commands <= 0;
            other_commands <= 0;
            sch_rd_valid <= 1'b0;
            sch_rd_id <= '0;
            sch_rd_last <= 1'b0;
        end else begin
            busy = sch_busy;
            if (sch_rd_valid && sch_rd_last) begin
                busy[sch_rd_id] = 1'b0;
            end

            if (sch_cmd_valid) begin
                if (run_on && (sch_cmd_write || sch_cmd_addr < CHECK_REGION)) begin
                    other_commands <= other_commands + 1;
                end else if (run_on) begin
                    run_commands <= run_commands + 1;
                end
                if (!sch_cmd_write) begin
                    if (busy[sch_cmd_id]) begin
                        reused_ids <= reused_ids + 1;
                    end
                    busy[sch_cmd_id] = 1'b1;
                    read.id = sch_cmd_id;
                    read.due = cycle + 32'(round_trip);
                    pending.push_back(read);
                end
            end

            // Beats are driven one edge ahead of the edge that takes them.
            // A line that falls due while another is sent waits for it.
            if (sch_rd_valid && !sch_rd_last) begin
                sch_beat <= sch_beat + 1;
                sch_rd_last <= sch_beat + 1 == 7;
            end else if (pending.size() > 0 && pending[0].due <= cycle + 1) begin
                read = pending.pop_front();
                sch_rd_valid <= 1'b1;
                sch_rd_id <= read.id;
                sch_rd_last <= 1'b0;
                sch_beat <= 0;
            end else begin
                sch_rd_valid <= 1'b0;
                sch_rd_last <= 1'b0;
            end
            sch_busy <= busy;
        end
    end

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // one sub-case from reset
    task automatic measure(input int trip, output int beats, output logic clean);
        int waited = 0;
        logic filled;

        @(negedge clk);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        fill_on = 1'b0;
        run_on = 1'b0;
        round_trip = FILL_TRIP;
        cycles(8);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        cycles(16);

        // one read of each check line
        fill_on = 1'b1;
        while (lines_returned < CHECK_LINES && waited < FILL_LIMIT) begin
            cycles(1);
            waited++;
        end
        fill_on = 1'b0;
        cycles(IDLE_CYCLES);
        filled = lines_returned == CHECK_LINES && id_busy == '0 && pending.size() == 0;
        if (!filled) begin
            $display("read_rate, %0d entries, round trip %0d: %0d of %0d fill reads returned",
                REQ_ENTRIES, trip, lines_returned, CHECK_LINES);
        end

        round_trip = trip;
        start_cycle = cycle;
        run_on = 1'b1;
        cycles(WARM_UP + WINDOW);
        beats = window_beats;
        run_on = 1'b0;

        clean = filled && flagged_beats == 0 && stray_beats == 0 && broken_lines == 0
            && reused_ids == 0 && other_commands == 0 && idless_cycles == 0 && run_commands > 0;
        if (flagged_beats != 0 || stray_beats != 0 || broken_lines != 0) begin
            $display("read_rate, %0d entries, round trip %0d: %0d beats flagged, %0d with no outstanding id, %0d lines malformed",
                REQ_ENTRIES, trip, flagged_beats, stray_beats, broken_lines);
        end
        if (reused_ids != 0 || other_commands != 0) begin
            $display("read_rate, %0d entries, round trip %0d: %0d scheduler ids reused, %0d check-line or write commands while reading",
                REQ_ENTRIES, trip, reused_ids, other_commands);
        end
        if (idless_cycles != 0) begin
            $display("read_rate, %0d entries, round trip %0d: no free id in %0d cycles",
                REQ_ENTRIES, trip, idless_cycles);
        end
    endtask

    int trips [3];
    int passed_count = 0;
    int failed_count = 0;

    initial begin
        int   beats;
        int   trip;
        logic clean;
        logic passed;
        string note;

        if ($value$plusargs("round_trip=%d", trip)) begin
            measure(trip, beats, clean);
            note = clean ? "" : ", bench checks failed";
            $display("read_rate, %0d entries, round trip %0d: %0d beats in %0d cycles, %0.3f beats a cycle%s",
                REQ_ENTRIES, trip, beats, WINDOW, real'(beats) / WINDOW, note);
            $finish;
        end

        trips = '{8, 4 * REQ_ENTRIES, BOUND};
        foreach (trips[i]) begin
            measure(trips[i], beats, clean);
            passed = clean && beats == WINDOW;
            $display("read_rate, %0d entries, round trip %0d: %s, %0d beats in %0d cycles",
                REQ_ENTRIES, trips[i], passed ? "pass" : "fail", beats, WINDOW);
            if (passed) begin
                passed_count++;
            end else begin
                failed_count++;
            end
        end
        $display("read_rate, %0d entries: %0d passed, %0d failed", REQ_ENTRIES, passed_count, failed_count);
        $finish;
    end

endmodule
