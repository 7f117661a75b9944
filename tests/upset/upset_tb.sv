`timescale 1ns / 1ps

module upset_tb;

    parameter int REQ_ENTRIES = 16;

    localparam real HALF_PERIOD = 7.299 / 2;
    localparam int TIMEOUT = 3000;
    localparam int WATCHDOG = 200000;

    localparam logic [11:0] ALARM_STATUS_ADDR  = 12'h020;
    localparam logic [11:0] MEMORY_SOURCE_ADDR = 12'h028;
    localparam logic [11:0] MEMORY_COUNT_ADDR  = 12'h03C;

    // With CHECK_BASE at its reset value 0 the check lines take DRAM lines
    // 0 to 2^21 - 1, so any line from 2^21 up is a data line.
    localparam logic [23:0] CHECK_END = 24'h20_0000;
    localparam logic [23:0] LINE = 24'h80_0040;

    localparam int PARTIAL_BEAT = 3;
    localparam int PARTIAL_BYTE = 2;
    localparam int POISON_BEAT = 6;
    localparam int POISON_BYTE = 1;
    localparam logic [63:0] POISON_MASK = (64'd1 << 2) | (64'd1 << 40);

    localparam int PARTIAL = 0;
    localparam int POISON = 1;

    localparam int NONE = 0;
    localparam int SIDE = 1;
    localparam int DATA = 2;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        reg_clk_en = 1'b0;
    logic [31:0] cycle = 0;
    logic        judge = 1'b0;
    wire  [7:0]  scan_out;

    wire        arb_wc_valid;
    wire        arb_wc_ready;
    wire [23:0] arb_wc_addr;
    wire        arb_wd_valid;
    wire        arb_wd_ready;
    wire        arb_wd_last;
    wire [63:0] arb_wd_data;
    wire [7:0]  arb_wd_strb;
    wire [7:0]  arb_wd_par;
    wire        arb_rc_valid;
    wire        arb_rc_ready;
    wire [23:0] arb_rc_addr;
    wire [5:0]  arb_rc_id;
    wire        arb_rr_valid;
    wire        arb_rr_ready;
    wire [5:0]  arb_rr_id;
    wire        arb_rr_last;
    wire        arb_rr_corrected;
    wire        arb_rr_error;
    wire [63:0] arb_rr_data;
    wire [7:0]  arb_rr_par;
    wire        sch_cmd_valid;
    wire        sch_cmd_ready;
    wire        sch_cmd_write;
    wire [23:0] sch_cmd_addr;
    wire [5:0]  sch_cmd_id;
    wire        sch_wd_valid;
    wire        sch_wd_ready;
    wire        sch_wd_last;
    wire [63:0] sch_wd_data;
    wire        sch_rd_valid;
    wire [5:0]  sch_rd_id;
    wire        sch_rd_last;
    wire [63:0] sch_rd_data;
    wire        axi_awvalid;
    wire        axi_awready;
    wire [11:0] axi_awaddr;
    wire        axi_wvalid;
    wire        axi_wready;
    wire [31:0] axi_wdata;
    wire [3:0]  axi_wstrb;
    wire        axi_bvalid;
    wire        axi_bready;
    wire [1:0]  axi_bresp;
    wire        axi_arvalid;
    wire        axi_arready;
    wire [11:0] axi_araddr;
    wire        axi_rvalid;
    wire        axi_rready;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire        alarm_parity;
    wire        alarm_memory;
    wire        alarm_uncorrectable;
    wire        alarm_input;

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
        .scan_out            (scan_out),
        .arb_wc_valid        (arb_wc_valid),
        .arb_wc_ready        (arb_wc_ready),
        .arb_wc_addr         (arb_wc_addr),
        .arb_wd_valid        (arb_wd_valid),
        .arb_wd_ready        (arb_wd_ready),
        .arb_wd_last         (arb_wd_last),
        .arb_wd_data         (arb_wd_data),
        .arb_wd_strb         (arb_wd_strb),
        .arb_wd_par          (arb_wd_par),
        .arb_rc_valid        (arb_rc_valid),
        .arb_rc_ready        (arb_rc_ready),
        .arb_rc_addr         (arb_rc_addr),
        .arb_rc_id           (arb_rc_id),
        .arb_rr_valid        (arb_rr_valid),
        .arb_rr_ready        (arb_rr_ready),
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
        .sch_wd_data         (sch_wd_data),
        .sch_rd_valid        (sch_rd_valid),
        .sch_rd_id           (sch_rd_id),
        .sch_rd_last         (sch_rd_last),
        .sch_rd_data         (sch_rd_data),
        .axi_awvalid         (axi_awvalid),
        .axi_awready         (axi_awready),
        .axi_awaddr          (axi_awaddr),
        .axi_wvalid          (axi_wvalid),
        .axi_wready          (axi_wready),
        .axi_wdata           (axi_wdata),
        .axi_wstrb           (axi_wstrb),
        .axi_bvalid          (axi_bvalid),
        .axi_bready          (axi_bready),
        .axi_bresp           (axi_bresp),
        .axi_arvalid         (axi_arvalid),
        .axi_arready         (axi_arready),
        .axi_araddr          (axi_araddr),
        .axi_rvalid          (axi_rvalid),
        .axi_rready          (axi_rready),
        .axi_rdata           (axi_rdata),
        .axi_rresp           (axi_rresp),
        .alarm_parity        (alarm_parity),
        .alarm_memory        (alarm_memory),
        .alarm_uncorrectable (alarm_uncorrectable),
        .alarm_input         (alarm_input)
    );

    iecc_arbiter_model u_arbiter (
        .clk              (clk),
        .rst_n            (rst_n),
        .judge            (judge),
        .cycle            (cycle),
        .arb_wc_valid     (arb_wc_valid),
        .arb_wc_ready     (arb_wc_ready),
        .arb_wc_addr      (arb_wc_addr),
        .arb_wd_valid     (arb_wd_valid),
        .arb_wd_ready     (arb_wd_ready),
        .arb_wd_last      (arb_wd_last),
        .arb_wd_data      (arb_wd_data),
        .arb_wd_strb      (arb_wd_strb),
        .arb_wd_par       (arb_wd_par),
        .arb_rc_valid     (arb_rc_valid),
        .arb_rc_ready     (arb_rc_ready),
        .arb_rc_addr      (arb_rc_addr),
        .arb_rc_id        (arb_rc_id),
        .arb_rr_valid     (arb_rr_valid),
        .arb_rr_ready     (arb_rr_ready),
        .arb_rr_id        (arb_rr_id),
        .arb_rr_last      (arb_rr_last),
        .arb_rr_corrected (arb_rr_corrected),
        .arb_rr_error     (arb_rr_error),
        .arb_rr_data      (arb_rr_data),
        .arb_rr_par       (arb_rr_par)
    );

    iecc_scheduler_model u_scheduler (
        .clk           (clk),
        .rst_n         (rst_n),
        .judge         (judge),
        .cycle         (cycle),
        .sch_cmd_valid (sch_cmd_valid),
        .sch_cmd_ready (sch_cmd_ready),
        .sch_cmd_write (sch_cmd_write),
        .sch_cmd_addr  (sch_cmd_addr),
        .sch_cmd_id    (sch_cmd_id),
        .sch_wd_valid  (sch_wd_valid),
        .sch_wd_ready  (sch_wd_ready),
        .sch_wd_last   (sch_wd_last),
        .sch_wd_data   (sch_wd_data),
        .sch_rd_valid  (sch_rd_valid),
        .sch_rd_id     (sch_rd_id),
        .sch_rd_last   (sch_rd_last),
        .sch_rd_data   (sch_rd_data)
    );

    iecc_axi_master u_axi (
        .clk         (clk),
        .reg_clk_en  (reg_clk_en),
        .reg_rst_n   (reg_rst_n),
        .judge       (judge),
        .cycle       (cycle),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp)
    );

    // clock and register phase
    always #(HALF_PERIOD) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        reg_clk_en <= ~reg_clk_en;
        if (cycle >= WATCHDOG) begin
            $display("UPSET ERROR: watchdog at cycle %0d", cycle);
            $finish;
        end
    end

    // data-line writes that have reached the DRAM model
    logic [23:0] write_lines [$];
    int          lines_written;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_lines.delete();
            lines_written = 0;
        end else begin
            if (sch_cmd_valid && sch_cmd_ready && sch_cmd_write) begin
                write_lines.push_back(sch_cmd_addr);
            end
            if (sch_wd_valid && sch_wd_ready && sch_wd_last && write_lines.size() > 0) begin
                if (write_lines.pop_front() >= CHECK_END) begin
                    lines_written++;
                end
            end
        end
    end

    // line read back on arb_rr
    logic [511:0] read_data;
    logic [7:0]   read_error;
    logic [7:0]   read_corrected;
    int           read_beats;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_beats = 0;
        end else if (arb_rr_valid && arb_rr_ready && read_beats < 8) begin
            read_data[64*read_beats +: 64] = arb_rr_data;
            read_error[read_beats] = arb_rr_error;
            read_corrected[read_beats] = arb_rr_corrected;
            read_beats++;
        end
    end

    int memory_alarm_cycle;

    always @(posedge clk) begin
        if (!reg_rst_n) begin
            memory_alarm_cycle <= -1;
        end else if (alarm_memory && memory_alarm_cycle < 0) begin
            memory_alarm_cycle <= int'(cycle);
        end
    end

    // The word is judged at the first port-B read after the upset. The read
    // is taken at a rising edge, and the macro's output register holds the
    // word from the falling edge after it.
    logic        watch_armed = 1'b0;
    logic [7:0]  watch_address;
    int          watch_memory;
    logic [31:0] watch_word;
    logic        watch_read = 1'b0;
    logic        watch_by_merge;
    logic        read_by_merge;
    logic        watch_seen;
    logic        watch_match;
    logic [31:0] watch_got;
    int          watch_cycle;

    always @(posedge clk) begin
        watch_read <= watch_armed && dut.wbuf_read && (dut.wbuf_read_address == watch_address);
        read_by_merge <= dut.merge_wbuf_read;
    end

    always @(negedge clk) begin
        if (watch_read && watch_armed) begin
            watch_got = (watch_memory == DATA) ? dut.wbuf_read_word[31:0] : {16'd0, dut.wbuf_read_side};
            watch_match = watch_got == watch_word;
            watch_seen = 1'b1;
            watch_by_merge = read_by_merge;
            watch_cycle = int'(cycle);
            watch_armed = 1'b0;
        end
    end

    // macro arrays of the kit's behavioural model
    function automatic string macro_name(input int memory);
        if (memory == DATA) begin
            return "u_wbuf_lo";
        end
        return "u_wbuf_par";
    endfunction

    function automatic string unit_name(input logic merge, input logic port_b);
        if (merge) begin
            return "merge";
        end
        return port_b ? "egress" : "ingress";
    endfunction

    function automatic logic [31:0] stored_word(input int memory, input logic [7:0] address);
        if (memory == DATA) begin
            return dut.u_wbuf_lo.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
        end
        return {16'd0, dut.u_wbuf_par.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]};
    endfunction

    task automatic store_word(input int memory, input logic [7:0] address, input logic [31:0] word);
        if (memory == DATA) begin
            dut.u_wbuf_lo.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
        end else begin
            dut.u_wbuf_par.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word[15:0];
        end
    endtask

    // test data
    function automatic logic [511:0] old_line();
        logic [511:0] line;

        for (int k = 0; k < 8; k++) begin
            for (int b = 0; b < 8; b++) begin
                line[64*k + 8*b +: 8] = {4'(k), 4'(b)};
            end
        end
        return line;
    endfunction

    function automatic logic [511:0] new_line();
        return ~old_line();
    endfunction

    function automatic logic [7:0] new_byte(input int beat, input int byte_index);
        logic [511:0] line;

        line = new_line();
        return line[64*beat + 8*byte_index +: 8];
    endfunction

    function automatic logic [63:0] strobe_of(input int beat, input int byte_index);
        return 64'd1 << (8 * beat + byte_index);
    endfunction

    function automatic logic [511:0] merged(input logic [511:0] old, input logic [63:0] strobe);
        logic [511:0] line;
        logic [511:0] fresh;

        fresh = new_line();
        for (int i = 0; i < 64; i++) begin
            line[8*i +: 8] = strobe[i] ? fresh[8*i +: 8] : old[8*i +: 8];
        end
        return line;
    endfunction

    typedef struct packed {
        logic        done;
        logic        aborted;
        logic [31:0] data;
        logic [1:0]  resp;
        logic [31:0] presented;
        logic [31:0] accepted;
    } access_t;

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
        access_t result;

        u_axi.access(0, addr, 32'd0, 4'd0, result);
        data = result.data;
        if (result.aborted) begin
            note_problem($sformatf("the read of register %h was aborted", addr));
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic reset_block();
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        wait_cycles(2);
        judge = 1'b1;
        wait_cycles(8);
        @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait_cycles(8);
        watch_armed = 1'b0;
        watch_seen = 1'b0;
        watch_match = 1'b0;
        u_scheduler.wd_hold_low = 1'b0;
    endtask

    // outcome of one scenario
    logic         upsets_on;
    string        problem;
    logic         upset_applied;
    int           model_errors;
    logic [511:0] expected_data;
    logic [7:0]   expected_error;
    logic [3:0]   pins;
    logic [31:0]  status;
    logic [31:0]  source;
    logic [31:0]  memory_count;

    task automatic note_problem(input string text);
        if (problem == "") begin
            problem = text;
        end
    endtask

    task automatic wait_written(input int lines, input string step);
        int waited;

        waited = 0;
        while (lines_written < lines && waited < TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        if (lines_written < lines) begin
            note_problem($sformatf("%s did not reach DRAM within %0d cycles", step, TIMEOUT));
        end
    endtask

    // Flip one bit of the word that the next port-A write of this beat
    // stores, half a cycle after the write.
    task automatic upset(input int memory, input logic from_merge, input int beat, input int bit_index,
                         input int from_value);
        int waited;
        logic [7:0] address;
        logic [31:0] word;
        logic flipped;

        waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (!(dut.wbuf_write && (dut.merge_write == from_merge) && (dut.wbuf_write_address[2:0] == 3'(beat)))
                   && waited < TIMEOUT);
        if (waited >= TIMEOUT) begin
            note_problem($sformatf("no port-A write of beat %0d from the %s", beat, unit_name(from_merge, 1'b0)));
            return;
        end
        address = dut.wbuf_write_address;
        @(negedge clk);

        // a from_value of -1 takes either, for a bit whose encoding may change
        word = stored_word(memory, address);
        if (from_value >= 0 && word[bit_index] != 1'(from_value)) begin
            note_problem($sformatf("%s word %02h bit %0d holds %b before the upset, expected %b",
                                   macro_name(memory), address, bit_index,
                                   word[bit_index], 1'(from_value)));
            return;
        end
        if (!upsets_on) begin
            $display("  cycle %0d: upset switched off, %s word %02h left at %h", cycle,
                     macro_name(memory), address, word);
            return;
        end
        flipped = word[bit_index];
        word[bit_index] = ~word[bit_index];
        store_word(memory, address, word);
        upset_applied = 1'b1;
        watch_memory = memory;
        watch_address = address;
        watch_word = word;
        watch_armed = 1'b1;
        $display("  cycle %0d: %s word %02h bit %0d flipped %b to %b, word now %h", cycle,
                 macro_name(memory), address, bit_index, flipped, ~flipped, word);
    endtask

    task automatic run_scenario(input int scenario, input int memory, input int bit_index, input int from_value);
        logic [511:0] old;
        logic [63:0] strobe;
        int waited;

        problem = "";
        upset_applied = 1'b0;
        model_errors = u_arbiter.errors + u_scheduler.errors + u_axi.errors;
        reset_block();

        old = old_line();
        u_arbiter.push_write(LINE, old, {64{1'b1}}, 8'h00);
        wait_written(1, "the full write");

        expected_error = 8'h00;
        if (scenario == POISON) begin
            u_scheduler.flip(LINE, POISON_BEAT, POISON_MASK);
            old[64*POISON_BEAT +: 64] ^= POISON_MASK;
            expected_error[POISON_BEAT] = 1'b1;
            strobe = strobe_of(POISON_BEAT, POISON_BYTE);
            u_scheduler.wd_hold_low = 1'b1;
        end else begin
            strobe = strobe_of(PARTIAL_BEAT, PARTIAL_BYTE);
        end
        expected_data = merged(old, strobe);
        u_arbiter.push_write(LINE, new_line(), strobe, 8'h00);

        if (memory != NONE) begin
            upset(memory, scenario == POISON, scenario == POISON ? POISON_BEAT : PARTIAL_BEAT, bit_index, from_value);
        end

        // the poisoned beat waits in its slot until sch_wd_ready rises
        if (scenario == POISON) begin
            wait_cycles(24);
            u_scheduler.wd_hold_low = 1'b0;
        end
        wait_written(2, "the partial write");

        u_arbiter.push_read(LINE);
        waited = 0;
        while (read_beats < 8 && waited < TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        if (read_beats < 8) begin
            note_problem($sformatf("the read returned %0d of 8 beats", read_beats));
        end
        wait_cycles(16);

        if (upset_applied && !watch_seen) begin
            note_problem("the upset word was never read on port B");
        end else if (upset_applied && !watch_match) begin
            note_problem($sformatf("port B read %h at the upset word, expected %h", watch_got, watch_word));
        end

        pins = {alarm_input, alarm_uncorrectable, alarm_memory, alarm_parity};
        reg_read(ALARM_STATUS_ADDR, status);
        reg_read(MEMORY_SOURCE_ADDR, source);
        reg_read(MEMORY_COUNT_ADDR, memory_count);
        if (u_arbiter.errors + u_scheduler.errors + u_axi.errors > model_errors) begin
            note_problem($sformatf("%0d protocol errors from the models",
                                   u_arbiter.errors + u_scheduler.errors + u_axi.errors - model_errors));
        end

        if (upset_applied && watch_seen) begin
            $display("  cycle %0d: the %s read the upset word on port B, %h", watch_cycle, unit_name(watch_by_merge, 1'b1),
                     watch_got);
        end
        $display("  alarms parity %b memory %b uncorrectable %b input %b", pins[0], pins[1], pins[2], pins[3]);
        if (memory_alarm_cycle >= 0) begin
            $display("  cycle %0d: alarm_memory rose", memory_alarm_cycle);
        end
        $display("  ALARM_STATUS %h, MEMORY_SOURCE %h, MEMORY_COUNT %0d", status, source, memory_count);
        show_read();
    endtask

    task automatic show_read();
        logic [63:0] got;
        logic [63:0] want;

        for (int k = 0; k < 8; k++) begin
            got = read_data[64*k +: 64];
            want = expected_data[64*k +: 64];
            if (got !== want || read_error[k] !== expected_error[k] || read_corrected[k] !== 1'b0) begin
                $display("  read back beat %0d: %h error %b corrected %b, fault-free %h error %b", k, got,
                         read_error[k], read_corrected[k], want, expected_error[k]);
            end
        end
    endtask

    function automatic logic read_as_expected();
        return read_beats == 8 && read_data === expected_data && read_error === expected_error && read_corrected === 8'h00;
    endfunction

    // cases
    int    failures;
    string failed;

    task automatic verdict(input string name, input logic pass, input string detail);
        if (pass) begin
            $display("case %s PASS: %s", name, detail);
        end else begin
            $display("case %s FAIL: %s", name, detail);
            failures++;
            failed = {failed, " ", name};
        end
    endtask

    task automatic upset_case(input string name, input string what, input int scenario, input int memory,
                              input int bit_index, input int from_value);
        logic caught;

        $display("case %s: %s", name, what);
        run_scenario(scenario, memory, bit_index, from_value);
        caught = pins[1] && source[0];
        if (problem != "") begin
            verdict(name, 1'b0, problem);
        end else if (!caught) begin
            verdict(name, 1'b0, $sformatf("no write-buffer memory alarm (alarm_memory %b, MEMORY_SOURCE %h)",
                                          pins[1], source));
        end else begin
            verdict(name, 1'b1, $sformatf("alarm_memory %b, MEMORY_SOURCE %h, MEMORY_COUNT %0d", pins[1], source,
                                          memory_count));
        end
    endtask

    task automatic quiet_case(input string name);
        logic pass;
        string detail;

        $display("case %s: no upset, a partial write and then a poisoned merge", name);
        pass = 1'b1;
        detail = "";
        for (int scenario = PARTIAL; scenario <= POISON; scenario++) begin
            run_scenario(scenario, NONE, 0, -1);
            if (problem != "") begin
                pass = 1'b0;
                detail = {detail, problem, "; "};
            end
            if (pins[1] || pins[0] || pins[3] || source != 0) begin
                pass = 1'b0;
                detail = {detail, $sformatf("alarms %b, MEMORY_SOURCE %h; ", pins, source)};
            end
            if (pins[2] != (scenario == POISON)) begin
                pass = 1'b0;
                detail = {detail, $sformatf("alarm_uncorrectable %b; ", pins[2])};
            end
            if (!read_as_expected()) begin
                pass = 1'b0;
                detail = {detail, "line read back differs; "};
            end
        end
        verdict(name, pass, pass ? "no memory alarm, the merged lines read back as written" : detail);
    endtask

    initial begin
        if ($test$plusargs("upset=off")) begin
            upsets_on = 1'b0;
            $display("upsets switched off");
        end else begin
            upsets_on = 1'b1;
        end
        failures = 0;
        failed = "";

        upset_case("a", "strobe bit 2 flipped 1 to 0 on a waiting partial write", PARTIAL, SIDE,
                   8 + PARTIAL_BYTE, 1);
        upset_case("b", "strobe bit 5 flipped 0 to 1 on a waiting partial write", PARTIAL, SIDE, 8 + 5, 0);
        upset_case("c", "parity bit 2 flipped on a waiting partial write", PARTIAL, SIDE, PARTIAL_BYTE, -1);
        upset_case("d", "u_wbuf_lo data bit 19 flipped on a waiting partial write", PARTIAL, DATA,
                   8 * PARTIAL_BYTE + 3, (int'(new_byte(PARTIAL_BEAT, PARTIAL_BYTE)) >> 3) & 1);
        upset_case("e", "strobe bit 0 flipped 0 to 1 on a merged poisoned beat", POISON, SIDE, 8, 0);
        quiet_case("f");

        if (failures == 0) begin
            $display("UPSET PASS: 6 of 6 cases");
        end else begin
            $display("UPSET FAIL: %0d of 6 cases failed:%s", failures, failed);
        end
        $finish;
    end

endmodule
