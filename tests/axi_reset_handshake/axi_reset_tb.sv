`timescale 1ns / 1ps

module axi_reset_tb;

    // 3.650 ns high and 3.649 ns low, so the period is 7.299 ns at 1 ps resolution
    localparam real HIGH_TIME = 3.650;
    localparam real LOW_TIME = 3.649;
    localparam real REG_PERIOD = 2 * (HIGH_TIME + LOW_TIME);
    localparam real OUTPUT_PATH = 2.0;
    localparam real CLOCK_TO_OUTPUT = 0.5;
    localparam real RESET_LENGTH = 100.0;
    localparam real RESPONSE_TIMEOUT = 5000.0;
    localparam int  QUIET_EDGES = 64;

    localparam logic [11:0] CHECK_BASE_ADDR = 12'h010;
    localparam logic [1:0]  OKAY = 2'b00;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic reg_clk_en = 1'b0;

    logic        axi_awvalid = 1'b0;
    logic [11:0] axi_awaddr = '0;
    logic        axi_wvalid = 1'b0;
    logic [31:0] axi_wdata = '0;
    logic [3:0]  axi_wstrb = '0;
    logic        axi_bready = 1'b1;
    logic        axi_arvalid = 1'b0;
    logic [11:0] axi_araddr = '0;
    logic        axi_rready = 1'b1;
    wire         axi_awready;
    wire         axi_wready;
    wire         axi_bvalid;
    wire  [1:0]  axi_bresp;
    wire         axi_arready;
    wire         axi_rvalid;
    wire  [31:0] axi_rdata;
    wire  [1:0]  axi_rresp;

    larache_iecc dut (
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
        .arb_rc_valid        (1'b0),
        .arb_rc_ready        (),
        .arb_rc_addr         (24'd0),
        .arb_rc_id           (6'd0),
        .arb_rr_valid        (),
        .arb_rr_ready        (1'b1),
        .arb_rr_id           (),
        .arb_rr_last         (),
        .arb_rr_corrected    (),
        .arb_rr_error        (),
        .arb_rr_data         (),
        .arb_rr_par          (),
        .sch_cmd_valid       (),
        .sch_cmd_ready       (1'b1),
        .sch_cmd_write       (),
        .sch_cmd_addr        (),
        .sch_cmd_id          (),
        .sch_wd_valid        (),
        .sch_wd_ready        (1'b1),
        .sch_wd_last         (),
        .sch_wd_data         (),
        .sch_rd_valid        (1'b0),
        .sch_rd_id           (6'd0),
        .sch_rd_last         (1'b0),
        .sch_rd_data         (64'd0),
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
        .alarm_parity        (),
        .alarm_memory        (),
        .alarm_uncorrectable (),
        .alarm_input         ()
    );

    // master's view, sampled 2 ns before each reg_clk edge
    logic        seen_awready;
    logic        seen_wready;
    logic        seen_bvalid;
    logic [1:0]  seen_bresp;
    logic        seen_arready;
    logic        seen_rvalid;
    logic [31:0] seen_rdata;
    logic [1:0]  seen_rresp;

    // block's view, at each reg_clk edge
    real edge_time = -1.0;
    int  block_aw_count;
    int  block_w_count;
    int  block_b_count;
    int  master_b_count;
    real block_aw_time;
    real block_w_time;

    // register phase
    always @(posedge clk) begin
        reg_clk_en <= ~reg_clk_en;
    end

    // clock and both views
    // The master's view is taken at the edge less the output path, which is
    // what a 2 ns transport delay gives at the master's flops.
    initial begin
        forever begin
            #(LOW_TIME - OUTPUT_PATH);
            if (reg_clk_en) begin
                seen_awready = axi_awready;
                seen_wready = axi_wready;
                seen_bvalid = axi_bvalid;
                seen_bresp = axi_bresp;
                seen_arready = axi_arready;
                seen_rvalid = axi_rvalid;
                seen_rdata = axi_rdata;
                seen_rresp = axi_rresp;
                if (seen_bvalid && axi_bready) begin
                    master_b_count++;
                end
            end
            #(OUTPUT_PATH);
            if (reg_clk_en) begin
                edge_time = $realtime;
                if (axi_awvalid && axi_awready) begin
                    block_aw_count++;
                    block_aw_time = $realtime;
                end
                if (axi_wvalid && axi_wready) begin
                    block_w_count++;
                    block_w_time = $realtime;
                end
                if (axi_bvalid && axi_bready) begin
                    block_b_count++;
                end
            end
            clk = 1'b1;
            #(HIGH_TIME);
            clk = 1'b0;
        end
    end

    // axi_ outputs move only at reg_clk edges
    logic        watching = 1'b0;
    logic [38:0] outputs_before;
    int          off_edge_count;
    string       off_edge_text;

    function automatic logic [38:0] outputs_now();
        return {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata};
    endfunction

    function automatic string changed_names(input logic [38:0] old_value, input logic [38:0] new_value);
        string names [7] = '{"axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rdata"};
        int    width [7] = '{1, 1, 1, 2, 1, 1, 32};
        int    offset = 39;
        string text = "";
        for (int i = 0; i < 7; i++) begin
            offset -= width[i];
            if (((old_value ^ new_value) >> offset) & ((39'd1 << width[i]) - 1)) begin
                if (text != "") begin
                    text = {text, ", "};
                end
                text = {text, names[i]};
            end
        end
        return text;
    endfunction

    always @(axi_awready or axi_wready or axi_bvalid or axi_bresp or axi_arready or axi_rvalid or axi_rdata) begin
        if (watching && reg_rst_n && !same_time($realtime, edge_time)) begin
            if (off_edge_count == 0) begin
                off_edge_text = $sformatf("%s changed at %.3f ns, %.3f ns after a reg_clk edge",
                    changed_names(outputs_before, outputs_now()), $realtime, $realtime - edge_time);
            end
            off_edge_count++;
        end
        outputs_before = outputs_now();
    end

    // reg_clk edges
    function automatic logic same_time(input real first, input real second);
        return first - second < 0.0005 && second - first < 0.0005;
    endfunction

    // The master's inputs change a clock-to-output delay after the edge.
    // Changed at the edge itself, they can reach reg_clk flops in the same
    // edge, because reg_clk is derived from clk inside the block.
    task automatic reg_edge();
        do begin
            @(posedge clk);
        end while (!same_time($realtime, edge_time));
        #(CLOCK_TO_OUTPUT);
    endtask

    task automatic reg_edges(input int count);
        repeat (count) reg_edge();
    endtask

    // one sub-case's result
    string failures [$];

    function automatic void fail(input string text);
        failures.push_back(text);
    endfunction

    // register write, with a deadline for each phase
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input real deadline,
                             output logic taken, output real taken_time, output logic answered);
        logic aw_done = 1'b0;
        logic w_done = 1'b0;
        int   responses;

        axi_awvalid = 1'b1;
        axi_awaddr = address;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        taken = 1'b0;
        answered = 1'b0;
        taken_time = -1.0;
        while (!(aw_done && w_done) && $realtime < deadline) begin
            reg_edge();
            if (axi_awvalid && seen_awready) begin
                aw_done = 1'b1;
                axi_awvalid = 1'b0;
            end
            if (axi_wvalid && seen_wready) begin
                w_done = 1'b1;
                axi_wvalid = 1'b0;
            end
        end
        if (!(aw_done && w_done)) begin
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
            return;
        end
        taken = 1'b1;
        taken_time = edge_time;

        responses = master_b_count;
        while (master_b_count == responses && $realtime < deadline) begin
            reg_edge();
        end
        answered = master_b_count > responses;
        if (answered && seen_bresp != OKAY) begin
            fail($sformatf("write of 0x%03h answered with bresp %b", address, seen_bresp));
        end
    endtask

    task automatic axi_read(input logic [11:0] address, input real deadline,
                            output logic answered, output logic [31:0] data);
        logic address_done = 1'b0;

        axi_arvalid = 1'b1;
        axi_araddr = address;
        answered = 1'b0;
        data = '0;
        while (!address_done && $realtime < deadline) begin
            reg_edge();
            if (axi_arvalid && seen_arready) begin
                address_done = 1'b1;
                axi_arvalid = 1'b0;
            end
        end
        if (!address_done) begin
            axi_arvalid = 1'b0;
            return;
        end
        while (!answered && $realtime < deadline) begin
            reg_edge();
            if (seen_rvalid) begin
                answered = 1'b1;
                data = seen_rdata;
                if (seen_rresp != OKAY) begin
                    fail($sformatf("read of 0x%03h answered with rresp %b", address, seen_rresp));
                end
            end
        end
    endtask

    // one sub-case, with rst_n falling fall_before ns ahead of E2
    real rise_time;

    task automatic run_case(input string name, input real fall_before, input logic [23:0] value,
                            output logic passed);
        real         first_edge;
        real         fall_at;
        real         deadline;
        logic        taken;
        logic        answered;
        real         taken_time;
        real         first_time;
        logic        read_done;
        logic [31:0] read_value;
        logic [31:0] expected;
        logic [23:0] second_value;
        string       summary;

        failures.delete();

        // fresh reset of both domains
        #1.0;
        watching = 1'b0;
        reg_rst_n = 1'b0;
        rst_n = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        reg_edges(8);
        #1.0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        reg_edges(16);
        off_edge_count = 0;
        block_aw_count = 0;
        block_w_count = 0;
        block_b_count = 0;
        master_b_count = 0;
        outputs_before = outputs_now();
        watching = 1'b1;

        // E0 is four edges on, and rst_n falls ahead of E2 = E0 + 2 reg_clk periods
        first_edge = edge_time + 4 * REG_PERIOD;
        fall_at = first_edge + 2 * REG_PERIOD - fall_before;
        rise_time = fall_at + RESET_LENGTH;
        fork
            begin
                #(fall_at - $realtime);
                rst_n = 1'b0;
                #(RESET_LENGTH);
                rst_n = 1'b1;
            end
        join_none
        reg_edges(4);
        if (!same_time(edge_time, first_edge)) begin
            fail($sformatf("E0 came at %.3f ns instead of %.3f ns", edge_time, first_edge));
        end

        // one handshake, seen alike, and one response
        deadline = rise_time + RESPONSE_TIMEOUT;
        axi_write(CHECK_BASE_ADDR, {8'd0, value}, deadline, taken, taken_time, answered);
        if (!taken) begin
            fail($sformatf("write not taken by %.0f ns after the release (block took aw %0d and w %0d times)",
                RESPONSE_TIMEOUT, block_aw_count, block_w_count));
        end else if (!answered) begin
            fail($sformatf("master saw the write taken at %.3f ns, no B response within %.0f ns of the release (block took aw %0d and w %0d times)",
                taken_time, RESPONSE_TIMEOUT, block_aw_count, block_w_count));
        end
        while ($realtime < rise_time) begin
            reg_edge();
        end
        reg_edges(QUIET_EDGES);
        if (taken && (block_aw_count != 1 || block_w_count != 1)) begin
            fail($sformatf("master saw the write taken at %.3f ns, the block took aw %0d and w %0d times",
                taken_time, block_aw_count, block_w_count));
        end else if (taken && (!same_time(block_aw_time, taken_time) || !same_time(block_w_time, taken_time))) begin
            fail($sformatf("master saw the write taken at %.3f ns, the block at %.3f ns (aw) and %.3f ns (w)",
                taken_time, block_aw_time, block_w_time));
        end
        if (block_b_count != block_aw_count || master_b_count != block_b_count) begin
            fail($sformatf("%0d B responses at the block and %0d at the master for %0d writes taken",
                block_b_count, master_b_count, block_aw_count));
        end

        // A write taken after the fall of rst_n is written after the release.
        // One taken before it is cleared by the reset.
        expected = (taken && taken_time > fall_at) ? {8'd0, value} : 32'd0;
        axi_read(CHECK_BASE_ADDR, $realtime + RESPONSE_TIMEOUT, read_done, read_value);
        if (!read_done) begin
            fail("read of CHECK_BASE after the release got no response");
        end else if (read_value != expected) begin
            fail($sformatf("CHECK_BASE reads 0x%06h, expected 0x%06h for a write taken at %.3f ns and a release at %.3f ns",
                read_value, expected, taken_time, rise_time));
        end

        // a further write and read-back
        first_time = block_aw_time;
        second_value = ~value;
        axi_write(CHECK_BASE_ADDR, {8'd0, second_value}, $realtime + RESPONSE_TIMEOUT, taken, taken_time, answered);
        if (!taken) begin
            fail("second write of CHECK_BASE was not taken");
        end else if (!answered) begin
            fail("second write of CHECK_BASE got no B response");
        end
        reg_edges(4);
        axi_read(CHECK_BASE_ADDR, $realtime + RESPONSE_TIMEOUT, read_done, read_value);
        if (!read_done) begin
            fail("second read of CHECK_BASE got no response");
        end else if (read_value != {8'd0, second_value}) begin
            fail($sformatf("CHECK_BASE reads 0x%06h after the second write of 0x%06h", read_value, second_value));
        end
        reg_edges(QUIET_EDGES);
        if (block_b_count != block_aw_count || master_b_count != block_b_count) begin
            fail($sformatf("%0d B responses at the block and %0d at the master for %0d writes taken",
                block_b_count, master_b_count, block_aw_count));
        end

        // output changes off the edges, over the whole sub-case
        watching = 1'b0;
        if (off_edge_count > 0) begin
            fail($sformatf("%s (%0d off the edges in all)", off_edge_text, off_edge_count));
        end

        passed = failures.size() == 0;
        if (passed && expected != 0) begin
            summary = $sformatf("pass, write taken %.3f ns after the fall of rst_n and %.3f ns after its rise, CHECK_BASE read 0x%06h",
                first_time - fall_at, first_time - rise_time, expected);
        end else if (passed) begin
            summary = $sformatf("pass, write taken %.3f ns before the release, CHECK_BASE read 0",
                rise_time - first_time);
        end else begin
            summary = {"fail, ", failures[0]};
            if (failures.size() > 1) begin
                summary = $sformatf("%s; %s", summary, failures[failures.size() - 1]);
            end
            if (failures.size() > 2) begin
                summary = $sformatf("%s; %0d more", summary, failures.size() - 2);
            end
        end
        $display("%s: %s", name, summary);
    endtask

    real falls_ns [6] = '{0.2, 1.0, 1.9, 2.1, 3.0, 7.0};
    real falls_after_ns [3] = '{0.5, 2.0, 7.0};
    int  passed_count = 0;
    int  failed_count = 0;

    task automatic count(input logic passed);
        if (passed) begin
            passed_count++;
        end else begin
            failed_count++;
        end
    endtask

    initial begin
        logic  passed;
        string name;

        foreach (falls_ns[i]) begin
            name = $sformatf("rst_n falls %.1f ns before E2", falls_ns[i]);
            run_case(name, falls_ns[i], 24'h5A_0100 + 24'(i * 24'h01_0203), passed);
            count(passed);
        end
        for (int periods = 1; periods <= 4; periods++) begin
            name = $sformatf("rst_n falls %0d reg_clk periods before E2", periods);
            if (periods == 1) begin
                name = "rst_n falls 1 reg_clk period before E2";
            end
            run_case(name, periods * REG_PERIOD, 24'h3C_0100 + 24'(periods * 24'h01_0203), passed);
            count(passed);
        end

        // falls just after the handshake, which the reset then clears
        foreach (falls_after_ns[i]) begin
            name = $sformatf("rst_n falls %.1f ns after E2", falls_after_ns[i]);
            run_case(name, -falls_after_ns[i], 24'h6A_0100 + 24'(i * 24'h01_0203), passed);
            count(passed);
        end
        $display("axi_reset_handshake: %0d passed, %0d failed", passed_count, failed_count);
        $finish;
    end

endmodule
