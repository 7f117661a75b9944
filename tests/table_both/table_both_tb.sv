`timescale 1ns / 1ps

module table_both_tb;

    parameter int REQ_ENTRIES = 16;

    // 3.650 ns high and 3.649 ns low, so the period is 7.299 ns at 1 ps resolution
    localparam real HIGH_TIME = 3.650;
    localparam real LOW_TIME = 3.649;

    // Writes go to the lines of the first 16 check lines and reads to those
    // of the next 16. Check line n is stored at DRAM line n, because
    // CHECK_BASE keeps its reset value, and the data lines lie above the
    // check region.
    localparam logic [23:0] CHECK_FIRST = 24'h08_0000;
    localparam logic [23:0] CHECK_END = 24'h20_0000;
    localparam int CHECK_LINES = 32;
    localparam int WALK_LINES = 128;
    localparam int RETURN_SLOTS = 32;

    localparam int RELEASE = 16;
    localparam int WARM_ROUND_TRIP = 16;
    // Every warm-up read misses and the check lines are fetched one after
    // another, about 38 cycles each, so the warm-up takes some 1250 cycles.
    // Read ages leave out the warm-up reads for that reason.
    localparam int SETTLED = 2384;
    localparam int FIRST_START = 2400;
    localparam int WARM_UP = 2500;
    localparam int RATE_WINDOW = 4000;
    localparam int LIVE_WINDOW = 20000;
    localparam int LIVE_ROUND_TRIP = 300;
    localparam int SLICE = 2000;
    localparam int SLICES = LIVE_WINDOW / SLICE;
    localparam int IDLE_LIMIT = 2000;

    function automatic logic [23:0] write_line(input int index);
        return 24'(8 * CHECK_FIRST) + 24'(index % WALK_LINES);
    endfunction

    function automatic logic [23:0] read_line(input int index);
        return 24'(8 * (CHECK_FIRST + 16)) + 24'(index % WALK_LINES);
    endfunction

    // one line of each resident check line, at a different offset in each
    function automatic logic [23:0] warm_line(input int index);
        return 24'(8 * (CHECK_FIRST + 24'(index))) + 24'(index % 8);
    endfunction

    // start settings, fixed at time 0
    int    start_offset = 0;
    int    beat_period = 1;
    int    read_delay = 0;
    logic  live = 1'b0;
    int    write_start;
    int    read_start;
    int    round_trip;
    int    window_first;
    int    window;
    int    age_bound;
    string label;

    initial begin
        if (!$value$plusargs("start=%d", start_offset)) begin
            start_offset = 0;
        end
        if (!$value$plusargs("read_delay=%d", read_delay)) begin
            read_delay = 0;
        end
        live = $test$plusargs("live");
        if (!$value$plusargs("beat_period=%d", beat_period)) begin
            beat_period = 1;
        end
        write_start = FIRST_START + start_offset;
        read_start = write_start + read_delay;
        round_trip = live ? LIVE_ROUND_TRIP : 4 * REQ_ENTRIES;
        if (!$value$plusargs("round_trip=%d", round_trip)) begin
            round_trip = live ? LIVE_ROUND_TRIP : 4 * REQ_ENTRIES;
        end
        window_first = write_start + WARM_UP;
        window = live ? LIVE_WINDOW : RATE_WINDOW;
        age_bound = 16 * REQ_ENTRIES + round_trip;
        label = $sformatf("%0d entries, round trip %0d, start T0+%0d, read delay %0d",
            REQ_ENTRIES, round_trip, start_offset, read_delay);
        if (beat_period > 1) begin
            label = {label, $sformatf(", a write beat every %0d cycles", beat_period)};
        end
    end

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
    wire  [63:0] arb_rr_data;
    wire  [7:0]  arb_rr_par;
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
        .arb_rr_data         (arb_rr_data),
        .arb_rr_par          (arb_rr_par),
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

    // clock, register phase and reset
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

    initial begin
        while (cycle < RELEASE) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
    end

    // reads, each with the lowest free id
    logic [63:0] id_busy;
    logic [31:0] accepted_at [64];
    int          warm_index;
    int          read_index;
    int          read_lines_returned;
    int          return_beat;
    logic [5:0]  line_id;
    logic [31:0] last_return;
    int          flagged_beats;
    int          stray_beats;
    int          framing_errors;
    int          data_errors;
    int          starved_cycles;
    int          oldest_age;
    int          late_reads;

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
        int          age;
        logic        reads_on;

        if (!rst_n) begin
            id_busy <= '0;
            arb_rc_valid <= 1'b0;
            arb_rc_addr <= '0;
            arb_rc_id <= '0;
            warm_index <= 0;
            read_index <= 0;
            read_lines_returned <= 0;
            return_beat <= 0;
            line_id <= '0;
            last_return <= '0;
            flagged_beats <= 0;
            stray_beats <= 0;
            framing_errors <= 0;
            data_errors <= 0;
            starved_cycles <= 0;
            oldest_age <= 0;
            late_reads <= 0;
        end else begin
            busy = id_busy;
            if (arb_rc_valid && arb_rc_ready) begin
                busy[arb_rc_id] = 1'b1;
                accepted_at[arb_rc_id] <= cycle;
            end

            // returned beats
            if (arb_rr_valid) begin
                last_return <= cycle;
                if (arb_rr_corrected || arb_rr_error) begin
                    flagged_beats <= flagged_beats + 1;
                end
                if (arb_rr_data != '0 || arb_rr_par != '0) begin
                    data_errors <= data_errors + 1;
                end
                if (!id_busy[arb_rr_id]) begin
                    stray_beats <= stray_beats + 1;
                end
                if ((return_beat != 0 && arb_rr_id != line_id) || arb_rr_last != (return_beat == 7)) begin
                    framing_errors <= framing_errors + 1;
                end
                line_id <= arb_rr_id;
                return_beat <= arb_rr_last ? 0 : (return_beat + 1) % 8;
                if (arb_rr_last && id_busy[arb_rr_id]) begin
                    busy[arb_rr_id] = 1'b0;
                    read_lines_returned <= read_lines_returned + 1;
                    age = accepted_at[arb_rr_id] < SETTLED ? 0 : int'(cycle - accepted_at[arb_rr_id]);
                    if (age > oldest_age) begin
                        oldest_age <= age;
                    end
                    if (age > age_bound) begin
                        late_reads <= late_reads + 1;
                    end
                end
            end
            id_busy <= busy;

            // next command once the current one is taken
            reads_on = warm_index < CHECK_LINES || int'(cycle) + 1 >= read_start;
            if (!arb_rc_valid || arb_rc_ready) begin
                id = lowest_free(busy);
                arb_rc_valid <= reads_on && id >= 0;
                if (reads_on && id >= 0) begin
                    arb_rc_id <= 6'(id);
                    if (warm_index < CHECK_LINES) begin
                        arb_rc_addr <= warm_line(warm_index);
                        warm_index <= warm_index + 1;
                    end else begin
                        arb_rc_addr <= read_line(read_index);
                        read_index <= read_index + 1;
                    end
                end
                if (reads_on && id < 0) begin
                    starved_cycles <= starved_cycles + 1;
                end
            end
        end
    end

    // full-line writes, beats only for accepted commands
    int writes_accepted;
    int write_lines_taken;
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

    // After each beat the arbiter waits beat_period - 1 cycles, so write
    // beats come slower than their commands.
    int beat_wait;

    always @(posedge clk) begin
        int          owed;
        int          next_beat;
        int          lines;
        int          next_wait;
        logic [63:0] data;
        logic        writes_on;

        if (!rst_n) begin
            arb_wc_valid <= 1'b0;
            arb_wc_addr <= '0;
            arb_wd_valid <= 1'b0;
            arb_wd_last <= 1'b0;
            arb_wd_data <= '0;
            arb_wd_par <= '0;
            writes_accepted <= 0;
            write_lines_taken <= 0;
            lines_owed <= 0;
            beat <= 0;
            beat_wait <= 0;
            write_index <= 0;
        end else begin
            owed = lines_owed;
            next_beat = beat;
            lines = write_lines_taken;
            next_wait = beat_wait > 0 ? beat_wait - 1 : 0;
            if (arb_wc_valid && arb_wc_ready) begin
                owed++;
                writes_accepted <= writes_accepted + 1;
            end
            if (arb_wd_valid && arb_wd_ready) begin
                next_wait = beat_period - 1;
                if (next_beat == 7) begin
                    next_beat = 0;
                    owed--;
                    lines++;
                end else begin
                    next_beat++;
                end
            end
            lines_owed <= owed;
            beat <= next_beat;
            beat_wait <= next_wait;
            write_lines_taken <= lines;

            writes_on = int'(cycle) + 1 >= write_start;
            if (!arb_wc_valid || arb_wc_ready) begin
                arb_wc_valid <= writes_on;
                arb_wc_addr <= write_line(write_index);
                if (writes_on) begin
                    write_index <= write_index + 1;
                end
            end

            // The payload follows the line and beat only, so it holds while
            // a beat waits for arb_wd_ready.
            data = {32'(lines), 29'd0, 3'(next_beat)} ^ 64'hA5C3_0F96_5A3C_F069;
            arb_wd_valid <= owed > 0 && next_wait == 0;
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

    pending_t    pending [$];
    logic        write_kinds [$];
    int          sch_beat;
    int          data_lines_sent;
    logic [31:0] warm_check_reads;
    int          warm_check_other;
    int          check_commands;
    int          most_late;

    always @(posedge clk) begin
        pending_t read;
        logic     check;

        if (!rst_n) begin
            pending.delete();
            write_kinds.delete();
            sch_beat <= 0;
            data_lines_sent <= 0;
            warm_check_reads <= '0;
            warm_check_other <= 0;
            check_commands <= 0;
            most_late <= 0;
            sch_cmd_ready <= 1'b0;
            sch_wd_ready <= 1'b0;
            sch_rd_valid <= 1'b0;
            sch_rd_id <= '0;
            sch_rd_last <= 1'b0;
        end else begin
            sch_cmd_ready <= 1'b1;
            sch_wd_ready <= 1'b1;

            // commands, sorted into data and check lines
            if (sch_cmd_valid && sch_cmd_ready) begin
                check = sch_cmd_addr < CHECK_END;
                if (check && cycle < SETTLED) begin
                    if (!sch_cmd_write && sch_cmd_addr >= CHECK_FIRST && sch_cmd_addr < CHECK_FIRST + CHECK_LINES
                            && !warm_check_reads[sch_cmd_addr - CHECK_FIRST]) begin
                        warm_check_reads[sch_cmd_addr - CHECK_FIRST] <= 1'b1;
                    end else begin
                        warm_check_other <= warm_check_other + 1;
                    end
                end else if (check) begin
                    check_commands <= check_commands + 1;
                end
                if (sch_cmd_write) begin
                    write_kinds.push_back(!check);
                end else begin
                    read.id = sch_cmd_id;
                    read.due = cycle + 32'(cycle < SETTLED ? WARM_ROUND_TRIP : round_trip);
                    pending.push_back(read);
                end
            end

            if (sch_wd_valid && sch_wd_ready && sch_wd_last && write_kinds.size() > 0) begin
                if (write_kinds.pop_front()) begin
                    data_lines_sent <= data_lines_sent + 1;
                end
            end

            // The first beat is taken at the edge that ends cycle due, so
            // it is driven one edge ahead.
            if (sch_rd_valid && sch_beat < 7) begin
                sch_beat <= sch_beat + 1;
                sch_rd_last <= sch_beat + 1 == 7;
            end else if (pending.size() > 0 && pending[0].due <= cycle + 1) begin
                read = pending.pop_front();
                if (int'(cycle) >= window_first && int'(cycle) < window_first + window
                        && int'(cycle + 1 - read.due) > most_late) begin
                    most_late <= int'(cycle + 1 - read.due);
                end
                sch_rd_valid <= 1'b1;
                sch_rd_id <= read.id;
                sch_rd_last <= 1'b0;
                sch_beat <= 0;
            end else begin
                sch_rd_valid <= 1'b0;
                sch_rd_last <= 1'b0;
            end
        end
    end

    // window counts
    int          read_beats;
    int          write_beats;
    int          most_reads_held;
    int          most_writes_held;
    int          most_reads_run;
    int          slice_reads [SLICES];
    int          slice_writes [SLICES];
    logic [31:0] last_move = '0;

    initial begin
        read_beats = 0;
        write_beats = 0;
        most_reads_held = 0;
        most_writes_held = 0;
        most_reads_run = 0;
        for (int i = 0; i < SLICES; i++) begin
            slice_reads[i] = 0;
            slice_writes[i] = 0;
        end
    end

    always @(posedge clk) begin
        int slice;

        if (arb_rr_valid || (arb_wd_valid && arb_wd_ready)) begin
            last_move <= cycle;
        end
        if (cycle >= SETTLED && $countones(id_busy) > most_reads_run) begin
            most_reads_run <= $countones(id_busy);
        end
        if (int'(cycle) >= window_first && int'(cycle) < window_first + window) begin
            slice = (int'(cycle) - window_first) / SLICE;
            if (arb_rr_valid) begin
                read_beats <= read_beats + 1;
                if (arb_rr_last) begin
                    slice_reads[slice] <= slice_reads[slice] + 1;
                end
            end
            if (arb_wd_valid && arb_wd_ready) begin
                write_beats <= write_beats + 1;
                if (arb_wd_last) begin
                    slice_writes[slice] <= slice_writes[slice] + 1;
                end
            end
            if ($countones(id_busy) > most_reads_held) begin
                most_reads_held <= $countones(id_busy);
            end
            if (writes_accepted - data_lines_sent > most_writes_held) begin
                most_writes_held <= writes_accepted - data_lines_sent;
            end
        end
    end

    // verdicts
    int passed_count = 0;
    int failed_count = 0;

    task automatic report(input string name, input logic passed, input string text);
        $display("%s, %s: %s, %s", name, label, passed ? "pass" : "fail", text);
        if (passed) begin
            passed_count++;
        end else begin
            failed_count++;
        end
    endtask

    task automatic finish_run();
        $display("table_both, %s: %0d passed, %0d failed", label, passed_count, failed_count);
        $finish;
    endtask

    // watchdog, for a block that stops moving in both directions
    initial begin
        @(negedge clk);
        forever begin
            @(negedge clk);
            if (int'(cycle) > write_start + 100 && cycle - last_move > IDLE_LIMIT) begin
                report("watchdog", 1'b0, $sformatf("no read or write beat moved in cycles %0d to %0d",
                    last_move + 1, cycle - 1));
                finish_run();
            end
            if (int'(cycle) > window_first + window + 1000) begin
                report("watchdog", 1'b0, $sformatf("the run passed cycle %0d", cycle));
                finish_run();
            end
        end
    end

    task automatic wait_until(input int count);
        while (int'(cycle) < count) begin
            @(negedge clk);
        end
    endtask

    initial begin
        logic  warm;
        int    lines_before;
        int    warm_end;
        int    oldest;
        int    waiting;
        int    fewest_reads;
        int    fewest_writes;
        string text;

        // warm-up reads returned and the block idle
        wait_until(SETTLED);
        lines_before = read_lines_returned;
        warm_end = int'(last_return);
        warm = read_lines_returned == CHECK_LINES && id_busy == '0 && int'(last_return) + 64 < SETTLED;

        wait_until(window_first + window + 2);

        // check lines
        text = $sformatf("%0d of %0d check lines read in the warm-up at DRAM lines 0x%06h to 0x%06h, %0d other check-region commands in the warm-up, %0d after it",
            $countones(warm_check_reads), CHECK_LINES, CHECK_FIRST, CHECK_FIRST + CHECK_LINES - 1,
            warm_check_other, check_commands);
        if (!warm) begin
            text = {text, $sformatf(", warm-up not finished (%0d of %0d lines returned, last beat in cycle %0d)",
                lines_before, CHECK_LINES, warm_end)};
        end
        report("check lines", warm && warm_check_reads == '1 && warm_check_other == 0 && check_commands == 0, text);

        // returned lines
        report("returns", flagged_beats == 0 && stray_beats == 0 && framing_errors == 0 && data_errors == 0
                && starved_cycles == 0,
            $sformatf("%0d lines returned, %0d beats corrected or in error, %0d beats with an id not outstanding, %0d framing errors, %0d beats with wrong data or parity, %0d cycles without a free id",
                read_lines_returned, flagged_beats, stray_beats, framing_errors, data_errors, starved_cycles));

        // oldest read after the warm-up, including those still outstanding
        oldest = oldest_age;
        waiting = 0;
        for (int i = 0; i < 64; i++) begin
            if (id_busy[i] && accepted_at[i] >= SETTLED) begin
                if (int'(cycle - accepted_at[i]) > oldest) begin
                    oldest = int'(cycle - accepted_at[i]);
                end
                if (int'(cycle - accepted_at[i]) > age_bound) begin
                    waiting++;
                end
            end
        end
        report("age", late_reads == 0 && waiting == 0,
            $sformatf("oldest read %0d cycles, bound %0d, %0d reads returned and %0d still outstanding beyond it",
                oldest, age_bound, late_reads, waiting));

        text = $sformatf("%0d read and %0d write beats in %0d cycles, at most %0d reads held (accepted, last beat not returned) and %0d writes held (accepted, last beat not sent on sch_wd), scheduler returns at most %0d cycles late in the window",
            read_beats, write_beats, window, most_reads_held, most_writes_held, most_late);
        if (!live) begin
            report("rate", read_beats == window && write_beats >= window / beat_period, text);
        end else begin
            $display("rate, %s: %s", label, text);

            report("held", most_reads_run > RETURN_SLOTS,
                most_reads_run > RETURN_SLOTS
                    ? $sformatf("at most %0d reads held at once after the warm-up, more than the %0d line slots of the read-return buffer",
                        most_reads_run, RETURN_SLOTS)
                    : $sformatf("at most %0d reads held at once after the warm-up, not more than the %0d line slots of the read-return buffer, so the run does not test them",
                        most_reads_run, RETURN_SLOTS));

            fewest_reads = slice_reads[0];
            fewest_writes = slice_writes[0];
            for (int i = 1; i < SLICES; i++) begin
                if (slice_reads[i] < fewest_reads) begin
                    fewest_reads = slice_reads[i];
                end
                if (slice_writes[i] < fewest_writes) begin
                    fewest_writes = slice_writes[i];
                end
            end
            report("progress", fewest_reads > 0 && fewest_writes > 0,
                $sformatf("fewest lines in a %0d-cycle slice of %0d: %0d read and %0d write",
                    SLICE, SLICES, fewest_reads, fewest_writes));
        end

        finish_run();
    end

endmodule
