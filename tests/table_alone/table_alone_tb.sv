`timescale 1ns / 1ps

module table_alone_tb;

    parameter int REQ_ENTRIES = 16;

    // 3.650 ns high and 3.649 ns low, so the period is 7.299 ns at 1 ps resolution
    localparam real HIGH_TIME = 3.650;
    localparam real LOW_TIME = 3.649;

    // The write buffer has 32 line slots and a write command needs one of
    // them as well as a table entry, so held writes stop at 32 even with 48
    // entries (Larache-IECC interface, Write commands and Throughput and
    // latency).
    localparam int WRITE_SLOTS = 32;
    localparam int WRITE_LIMIT = REQ_ENTRIES < WRITE_SLOTS ? REQ_ENTRIES : WRITE_SLOTS;
    localparam int RESERVE = REQ_ENTRIES / 4;

    localparam int HELD_ROUND_TRIP = 1000;
    localparam int WARM_ROUND_TRIP = 16;
    localparam int FILL_CYCLES = 600;
    localparam int RATE_WINDOW = 4000;
    localparam int BOTH_SETTLE = 4000;
    localparam int BOTH_WINDOW = 20000;
    localparam int WATCHDOG = 200000;

    // Reads take words 0 to 3 and writes words 4 to 7 of eight check
    // lines, all above the check region, which starts at DRAM line 0.
    localparam logic [23:0] LINE_BASE = 24'h40_0000;
    localparam int CHECK_LINES = 8;

    function automatic logic [23:0] line_of(input int index, input logic write);
        return LINE_BASE + 24'(8 * (index % CHECK_LINES) + (write ? 4 : 0) + (index / CHECK_LINES) % 4);
    endfunction

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_clk_en = 1'b0;
    logic [31:0] cycle = 0;

    logic        arb_wc_valid;
    wire         arb_wc_ready;
    logic [23:0] arb_wc_addr;
    logic        arb_wd_valid;
    wire         arb_wd_ready;
    logic        arb_wd_last;
    logic [63:0] arb_wd_data;
    logic [7:0]  arb_wd_par;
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
    logic        sch_cmd_ready;
    wire         sch_cmd_write;
    wire  [23:0] sch_cmd_addr;
    wire  [5:0]  sch_cmd_id;
    wire         sch_wd_valid;
    logic        sch_wd_ready;
    wire         sch_wd_last;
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
        .arb_wc_valid        (arb_wc_valid),
        .arb_wc_ready        (arb_wc_ready),
        .arb_wc_addr         (arb_wc_addr),
        .arb_wd_valid        (arb_wd_valid),
        .arb_wd_ready        (arb_wd_ready),
        .arb_wd_last         (arb_wd_last),
        .arb_wd_data         (arb_wd_data),
        .arb_wd_strb         (8'hFF),
        .arb_wd_par          (arb_wd_par),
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
        .sch_cmd_ready       (sch_cmd_ready),
        .sch_cmd_write       (sch_cmd_write),
        .sch_cmd_addr        (sch_cmd_addr),
        .sch_cmd_id          (sch_cmd_id),
        .sch_wd_valid        (sch_wd_valid),
        .sch_wd_ready        (sch_wd_ready),
        .sch_wd_last         (sch_wd_last),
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
        if (cycle >= WATCHDOG) begin
            $display("table_alone: watchdog at cycle %0d", cycle);
            $finish;
        end
    end

    // settings, changed at falling edges only
    logic reads_on = 1'b0;
    logic writes_on = 1'b0;
    logic beats_on = 1'b1;
    logic command_ready_on = 1'b0;
    int   round_trip = WARM_ROUND_TRIP;

    // reads, each with the lowest free id
    logic [63:0] id_busy;
    int          reads_accepted;
    int          read_lines_returned;
    int          read_beats_returned;
    int          flagged_beats;
    int          read_index;
    int          warm_reads = 0;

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
        logic [23:0] line;

        if (!rst_n) begin
            id_busy <= '0;
            arb_rc_valid <= 1'b0;
            arb_rc_addr <= '0;
            arb_rc_id <= '0;
            reads_accepted <= 0;
            read_lines_returned <= 0;
            read_beats_returned <= 0;
            flagged_beats <= 0;
            read_index <= 0;
        end else begin
            busy = id_busy;
            if (arb_rc_valid && arb_rc_ready) begin
                busy[arb_rc_id] = 1'b1;
                reads_accepted <= reads_accepted + 1;
            end
            if (arb_rr_valid) begin
                read_beats_returned <= read_beats_returned + 1;
                if (arb_rr_corrected || arb_rr_error) begin
                    flagged_beats <= flagged_beats + 1;
                end
                if (arb_rr_last) begin
                    busy[arb_rr_id] = 1'b0;
                    read_lines_returned <= read_lines_returned + 1;
                end
            end
            id_busy <= busy;

            // next command once the current one is taken
            if (!arb_rc_valid || arb_rc_ready) begin
                id = lowest_free(busy);
                line = line_of(read_index, 1'b0);
                if ((reads_on || read_index < warm_reads) && id >= 0) begin
                    arb_rc_valid <= 1'b1;
                    arb_rc_id <= 6'(id);
                    arb_rc_addr <= line;
                    read_index <= read_index + 1;
                end else begin
                    arb_rc_valid <= 1'b0;
                end
            end
        end
    end

    // full-line writes, beats only for accepted commands
    int writes_accepted;
    int write_lines_sent;
    int write_beats_accepted;
    int write_beats_sent;
    int lines_owed;
    int beat;
    int write_index;

    function automatic logic [7:0] parity_of(input logic [63:0] data);
        logic [7:0] parity;
        for (int b = 0; b < 8; b++) begin
            parity[b] = ^data[8*b +: 8];
        end
        return parity;
    endfunction

    always @(posedge clk) begin
        int          owed;
        int          next_beat;
        logic [63:0] data;

        if (!rst_n) begin
            arb_wc_valid <= 1'b0;
            arb_wc_addr <= '0;
            arb_wd_valid <= 1'b0;
            arb_wd_last <= 1'b0;
            arb_wd_data <= '0;
            arb_wd_par <= '0;
            writes_accepted <= 0;
            write_lines_sent <= 0;
            write_beats_accepted <= 0;
            write_beats_sent <= 0;
            lines_owed <= 0;
            beat <= 0;
            write_index <= 0;
        end else begin
            owed = lines_owed;
            next_beat = beat;
            if (arb_wc_valid && arb_wc_ready) begin
                owed++;
                writes_accepted <= writes_accepted + 1;
            end
            if (arb_wd_valid && arb_wd_ready) begin
                write_beats_accepted <= write_beats_accepted + 1;
                if (next_beat == 7) begin
                    next_beat = 0;
                    owed--;
                end else begin
                    next_beat++;
                end
            end
            lines_owed <= owed;
            beat <= next_beat;
            if (sch_wd_valid && sch_wd_ready) begin
                write_beats_sent <= write_beats_sent + 1;
            end
            if (sch_wd_valid && sch_wd_ready && sch_wd_last) begin
                write_lines_sent <= write_lines_sent + 1;
            end

            if (!arb_wc_valid || arb_wc_ready) begin
                arb_wc_valid <= writes_on;
                arb_wc_addr <= line_of(write_index, 1'b1);
                if (writes_on) begin
                    write_index <= write_index + 1;
                end
            end

            data = {32'(writes_accepted), 29'd0, 3'(next_beat)} ^ 64'hA5C3_0F96_5A3C_F069;
            arb_wd_valid <= beats_on && owed > 0;
            arb_wd_last <= next_beat == 7;
            arb_wd_data <= data;
            arb_wd_par <= parity_of(data);
        end
    end

    // scheduler, returning each read round_trip cycles after its command
    typedef struct packed {
        logic [5:0]  id;
        logic [31:0] due;
    } pending_t;

    pending_t pending [$];
    int       commands_taken;
    int       return_beat;

    always @(posedge clk) begin
        pending_t read;

        if (!rst_n) begin
            pending.delete();
            commands_taken <= 0;
            return_beat <= 0;
            sch_cmd_ready <= 1'b0;
            sch_wd_ready <= 1'b0;
            sch_rd_valid <= 1'b0;
            sch_rd_id <= '0;
            sch_rd_last <= 1'b0;
        end else begin
            sch_cmd_ready <= command_ready_on;
            sch_wd_ready <= 1'b1;
            if (sch_cmd_valid && sch_cmd_ready) begin
                commands_taken <= commands_taken + 1;
                if (!sch_cmd_write) begin
                    read.id = sch_cmd_id;
                    read.due = cycle + 32'(round_trip);
                    pending.push_back(read);
                end
            end

            // The first beat is taken at the edge that ends cycle due, so
            // it is driven one edge ahead.
            if (sch_rd_valid && return_beat < 7) begin
                return_beat <= return_beat + 1;
                sch_rd_last <= return_beat + 1 == 7;
            end else if (pending.size() > 0 && pending[0].due <= cycle + 1) begin
                read = pending.pop_front();
                sch_rd_valid <= 1'b1;
                sch_rd_id <= read.id;
                sch_rd_last <= 1'b0;
                return_beat <= 0;
            end else begin
                sch_rd_valid <= 1'b0;
                sch_rd_last <= 1'b0;
            end
        end
    end

    // sequence helpers
    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic fresh_reset();
        @(negedge clk);
        rst_n = 1'b0;
        reads_on = 1'b0;
        writes_on = 1'b0;
        beats_on = 1'b1;
        command_ready_on = 1'b0;
        warm_reads = 0;
        round_trip = WARM_ROUND_TRIP;
        cycles(8);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        cycles(16);
    endtask

    // one read of each check line, returned at once, so that every check line is resident
    task automatic warm_check_lines(output logic done);
        int limit;
        command_ready_on = 1'b1;
        round_trip = WARM_ROUND_TRIP;
        warm_reads = CHECK_LINES;
        limit = 2000;
        while (read_lines_returned < CHECK_LINES && limit > 0) begin
            cycles(1);
            limit--;
        end
        cycles(64);
        done = read_lines_returned == CHECK_LINES && id_busy == '0;
        warm_reads = 0;
    endtask

    int    passed_count = 0;
    int    failed_count = 0;

    task automatic report(input string name, input logic passed, input string text);
        if (passed) begin
            $display("%s, %0d entries: pass, %s", name, REQ_ENTRIES, text);
            passed_count++;
        end else begin
            $display("%s, %0d entries: fail, %s", name, REQ_ENTRIES, text);
            failed_count++;
        end
    endtask

    // reads alone, returns held back
    task automatic reads_alone();
        logic warm;
        int   waited;
        int   counted;
        int   accepted_before;

        fresh_reset();
        warm_check_lines(warm);
        if (!warm) begin
            report("reads alone", 1'b0, "the check lines were not made resident");
            return;
        end
        accepted_before = reads_accepted;
        round_trip = HELD_ROUND_TRIP;
        reads_on = 1'b1;
        waited = 0;
        while (!arb_rr_valid && waited < 2 * HELD_ROUND_TRIP) begin
            cycles(1);
            waited++;
        end
        counted = reads_accepted - accepted_before;
        reads_on = 1'b0;
        if (!arb_rr_valid) begin
            report("reads alone", 1'b0, $sformatf("no line returned in %0d cycles", 2 * HELD_ROUND_TRIP));
        end else begin
            report("reads alone", counted == REQ_ENTRIES,
                $sformatf("%0d reads accepted before the first line returned, check lines resident, expected %0d",
                    counted, REQ_ENTRIES));
        end
    endtask

    // writes alone, held by sch_cmd_ready low
    task automatic writes_alone();
        string limit;

        fresh_reset();
        command_ready_on = 1'b0;
        writes_on = 1'b1;
        cycles(FILL_CYCLES);
        limit = $sformatf("expected %0d", WRITE_LIMIT);
        if (WRITE_LIMIT < REQ_ENTRIES) begin
            limit = $sformatf("expected %0d, the write buffer's line slots", WRITE_LIMIT);
        end
        report("writes alone", writes_accepted == WRITE_LIMIT && commands_taken == 0,
            $sformatf("%0d write commands accepted with sch_cmd_ready low, %s", writes_accepted, limit));
        writes_on = 1'b0;
    endtask

    // both kinds waiting, one of them held
    task automatic both_waiting(input logic hold_reads);
        logic  warm;
        int    held;
        int    most_held = 0;
        int    moved;
        string name = "both waiting, writes held";
        string held_kind = "writes";
        string moved_kind = "read lines";

        if (hold_reads) begin
            name = "both waiting, reads held";
            held_kind = "reads";
            moved_kind = "write lines";
        end
        fresh_reset();
        warm_check_lines(warm);
        if (!warm) begin
            report(name, 1'b0, "the check lines were not made resident");
            return;
        end

        // Held reads wait out a long round trip. Held writes get no beats,
        // so they stay incomplete and keep their entries.
        round_trip = hold_reads ? HELD_ROUND_TRIP : WARM_ROUND_TRIP;
        beats_on = hold_reads;
        reads_on = 1'b1;
        writes_on = 1'b1;
        repeat (FILL_CYCLES) begin
            cycles(1);
            held = hold_reads ? reads_accepted - read_lines_returned : writes_accepted;
            if (held > most_held) begin
                most_held = held;
            end
        end
        moved = hold_reads ? write_lines_sent : read_lines_returned - CHECK_LINES;
        report(name, most_held <= REQ_ENTRIES - RESERVE && moved > 0 && arb_rc_valid && arb_wc_valid,
            $sformatf("at most %0d %s held of %0d entries, limit %0d, while %0d %s went through",
                most_held, held_kind, REQ_ENTRIES, REQ_ENTRIES - RESERVE, moved, moved_kind));
        reads_on = 1'b0;
        writes_on = 1'b0;
    endtask

    // read rate at a fixed round trip
    task automatic read_rate(input int trip);
        logic warm;
        int   beats_before;
        int   beats;

        fresh_reset();
        warm_check_lines(warm);
        if (!warm) begin
            $display("rate: the check lines were not made resident");
            return;
        end
        round_trip = trip;
        reads_on = 1'b1;
        cycles(2 * trip + 400);
        beats_before = read_beats_returned;
        cycles(RATE_WINDOW);
        beats = read_beats_returned - beats_before;
        $display("rate, %0d entries, round trip %0d: %0d beats in %0d cycles, %.3f beats a cycle",
            REQ_ENTRIES, trip, beats, RATE_WINDOW, real'(beats) / RATE_WINDOW);
        if (flagged_beats != 0) begin
            $display("rate: %0d beats came back corrected or in error", flagged_beats);
        end
        reads_on = 1'b0;
    endtask

    // read and write rates at a fixed round trip, both directions busy
    task automatic both_rate(input int trip, input int start_delay);
        logic warm;
        int   reads_before;
        int   writes_before;
        int   sent_before;
        int   reads;
        int   writes;
        int   sent;
        int   held;
        int   most_held = 0;

        fresh_reset();
        warm_check_lines(warm);
        if (!warm) begin
            $display("rate: the check lines were not made resident");
            return;
        end
        // The share of the table that reads settle at depends on the
        // cycle in which both ports start, so the start can be moved.
        round_trip = trip;
        cycles(start_delay);
        reads_on = 1'b1;
        writes_on = 1'b1;
        cycles(2 * trip + BOTH_SETTLE);

        reads_before = read_beats_returned;
        writes_before = write_beats_accepted;
        sent_before = write_beats_sent;
        repeat (BOTH_WINDOW) begin
            cycles(1);
            held = reads_accepted - read_lines_returned;
            if (held > most_held) begin
                most_held = held;
            end
        end
        reads = read_beats_returned - reads_before;
        writes = write_beats_accepted - writes_before;
        sent = write_beats_sent - sent_before;
        $display("rate both, %0d entries, round trip %0d, start delay %0d: %0d read and %0d write beats in %0d cycles, %.3f and %.3f beats a cycle, %0d write beats sent, at most %0d reads held",
            REQ_ENTRIES, trip, start_delay, reads, writes, BOTH_WINDOW, real'(reads) / BOTH_WINDOW,
            real'(writes) / BOTH_WINDOW, sent, most_held);
        if (flagged_beats != 0) begin
            $display("rate: %0d beats came back corrected or in error", flagged_beats);
        end
        reads_on = 1'b0;
        writes_on = 1'b0;
    endtask

    initial begin
        int trip;
        int start_delay;

        if ($value$plusargs("both_round_trip=%d", trip)) begin
            if (!$value$plusargs("start_delay=%d", start_delay)) begin
                start_delay = 0;
            end
            both_rate(trip, start_delay);
        end else if ($value$plusargs("round_trip=%d", trip)) begin
            read_rate(trip);
        end else begin
            reads_alone();
            writes_alone();
            both_waiting(1'b1);
            both_waiting(1'b0);
            $display("table_alone, %0d entries: %0d passed, %0d failed", REQ_ENTRIES, passed_count, failed_count);
        end
        $finish;
    end

endmodule
