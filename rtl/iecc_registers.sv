module iecc_registers #(
    parameter int REQ_ENTRIES = 32
) (
    input  logic        core_clk,
    input  logic        reg_clk,
    input  logic        core_rst_n,
    input  logic        reg_rst_n_reg,
    input  logic        reg_rst_n_core,
    input  logic        core_rst_n_seen,
    input  logic        reg_rst_n_seen,
    input  logic        scan_mode,
    input  logic        scan_en,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    output logic [23:0] check_base,

    input  logic        corrected_event,
    input  logic [23:0] corrected_address,
    input  logic [2:0]  corrected_beat,
    input  logic [7:0]  corrected_syndrome,
    input  logic        uncorrectable_event,
    input  logic [23:0] uncorrectable_address,
    input  logic [2:0]  uncorrectable_beat,
    input  logic        poison_event,
    input  logic [23:0] poison_address,
    input  logic [2:0]  poison_beat,
    input  logic        read_report_load,
    input  logic        poison_report_load,
    input  logic [2:0]  parity_event,
    input  logic [2:0]  memory_event,
    input  logic        input_event,

    input  logic [3:0]  status,
    input  logic [2:0]  parity_stage,
    input  logic [2:0]  memory_source,
    output logic [3:0]  status_clear,
    output logic [2:0]  stage_clear,
    output logic [2:0]  source_clear,
    output logic [1:0]  uncorrectable_event_count,

    output logic        inject_single,
    output logic        inject_double,
    output logic [5:0]  inject_bit,
    output logic        inject_encoder,
    output logic        inject_decoder,
    output logic        inject_merge,
    output logic        inject_wbuf,
    output logic        inject_rbuf,
    output logic        inject_cword,
    input  logic        inject_single_done,
    input  logic        inject_double_done,
    input  logic        inject_encoder_done,
    input  logic        inject_decoder_done,
    input  logic        inject_merge_done,
    input  logic        inject_wbuf_done,
    input  logic        inject_rbuf_done,
    input  logic        inject_cword_done
);

    localparam logic [11:0] ADDRESS_ID                  = 12'h000;
    localparam logic [11:0] ADDRESS_CONFIG              = 12'h004;
    localparam logic [11:0] ADDRESS_CHECK_BASE          = 12'h010;
    localparam logic [11:0] ADDRESS_ALARM_STATUS        = 12'h020;
    localparam logic [11:0] ADDRESS_PARITY_STAGE        = 12'h024;
    localparam logic [11:0] ADDRESS_MEMORY_SOURCE       = 12'h028;
    localparam logic [11:0] ADDRESS_CORRECTED_COUNT     = 12'h030;
    localparam logic [11:0] ADDRESS_UNCORRECTABLE_COUNT = 12'h034;
    localparam logic [11:0] ADDRESS_PARITY_COUNT        = 12'h038;
    localparam logic [11:0] ADDRESS_MEMORY_COUNT        = 12'h03C;
    localparam logic [11:0] ADDRESS_INPUT_COUNT         = 12'h040;
    localparam logic [11:0] ADDRESS_CORRECTED_LOG       = 12'h050;
    localparam logic [11:0] ADDRESS_CORRECTED_SYNDROME  = 12'h054;
    localparam logic [11:0] ADDRESS_UNCORRECTABLE_LOG   = 12'h058;
    localparam logic [11:0] ADDRESS_INJECT_CTRL         = 12'h060;
    localparam logic [11:0] ADDRESS_INJECT_BIT          = 12'h064;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // ID's low byte is the metal revision, which iecc_metal_revision sets
    localparam logic [31:0] ID_VALUE = 32'h1ECC_0100;
    localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd32, 8'd2, 8'(REQ_ENTRIES)};

    function automatic logic mapped(logic [11:0] address);
        case (address)
            ADDRESS_ID,
            ADDRESS_CONFIG,
            ADDRESS_CHECK_BASE,
            ADDRESS_ALARM_STATUS,
            ADDRESS_PARITY_STAGE,
            ADDRESS_MEMORY_SOURCE,
            ADDRESS_CORRECTED_COUNT,
            ADDRESS_UNCORRECTABLE_COUNT,
            ADDRESS_PARITY_COUNT,
            ADDRESS_MEMORY_COUNT,
            ADDRESS_INPUT_COUNT,
            ADDRESS_CORRECTED_LOG,
            ADDRESS_CORRECTED_SYNDROME,
            ADDRESS_UNCORRECTABLE_LOG,
            ADDRESS_INJECT_CTRL,
            ADDRESS_INJECT_BIT: mapped = 1'b1;
            default: mapped = 1'b0;
        endcase
    endfunction

    function automatic logic [31:0] count_next(logic [31:0] count, logic [7:1] full, logic [1:0] increment);
        logic [4:0] low;
        logic       carry;
        low = {1'b0, count[3:0]} + {3'b0, increment};
        carry = low[4];
        count_next[3:0] = low[3:0];
        for (int s = 1; s < 8; s++) begin
            count_next[4*s +: 4] = count[4*s +: 4] + {3'b0, carry};
            carry = carry & full[s];
        end
        if (carry) begin
            count_next = 32'hFFFF_FFFF;
        end
    endfunction

    function automatic logic [1:0] event_total(logic [2:0] events);
        event_total = {1'b0, events[0]} + {1'b0, events[1]} + {1'b0, events[2]};
    endfunction

    logic        write_toggle;
    logic [4:0]  write_word;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [31:0] read_data;
    logic [7:0]  metal_revision;

    iecc_metal_revision #(
        .REVISION (ID_VALUE[7:0])
    ) u_metal_revision (
        .revision (metal_revision)
    );

    localparam int COUNT_CORRECTED     = 0;
    localparam int COUNT_UNCORRECTABLE = 1;
    localparam int COUNT_PARITY        = 2;
    localparam int COUNT_MEMORY        = 3;
    localparam int COUNT_INPUT         = 4;

    logic [31:0] counts [5];
    logic        corrected_log_valid;
    logic [23:0] corrected_log_address;
    logic [2:0]  corrected_log_beat;
    logic [7:0]  corrected_log_syndrome;
    logic        uncorrectable_log_valid;
    logic        uncorrectable_log_poison;
    logic [23:0] uncorrectable_log_address;
    logic [2:0]  uncorrectable_log_beat;
    logic [7:0]  arm;

    // settings reset
    // Both resets reach the write readies and the settings behind them
    // through synchronizers whose outputs change only at reg_clk edges,
    // because the master and the logic that reads the settings are not
    // cleared by them.
    logic settings_rst_n;
    logic reg_settings_rst_n;
    logic write_reset_n;

    assign settings_rst_n = scan_mode ? core_rst_n : core_rst_n_seen;
    assign reg_settings_rst_n = scan_mode ? reg_rst_n_core : reg_rst_n_seen;
    assign write_reset_n = reg_rst_n_reg & core_rst_n_seen;

    // axi write channel
    // the readies are held low while the core is reset, so that a write
    // waits for the release
    always_ff @(posedge reg_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
        end else if (axi_awready && axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
        end else if (!axi_bvalid && axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
        end
    end

    always_ff @(posedge reg_clk or negedge reg_rst_n_reg) begin
        if (!reg_rst_n_reg) begin
            axi_bvalid <= 1'b0;
            axi_bresp <= RESP_OKAY;
        end else if (axi_awready && axi_awvalid && axi_wvalid) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= mapped(axi_awaddr) ? RESP_OKAY : RESP_SLVERR;
        end else if (axi_bvalid) begin
            axi_bvalid <= !axi_bready;
        end
    end

    // the toggle pair is cleared at a clock edge, so that the register reset
    // cannot make a write pulse for the settings
    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n_seen) begin
            write_toggle <= 1'b0;
        end else if (axi_awready && axi_awvalid && axi_wvalid) begin
            write_toggle <= write_toggle ^ mapped(axi_awaddr);
        end
    end

    always_ff @(posedge reg_clk) begin
        if (axi_awready && axi_awvalid && axi_wvalid) begin
            write_word <= axi_awaddr[6:2];
            write_strobe <= axi_wstrb;
        end
    end

    logic write_data_load;
    logic [3:0] write_data_clk;

    assign write_data_load = axi_awready && axi_awvalid && axi_wvalid;

    for (genvar lane = 0; lane < 4; lane++) begin : g_write_data_lane
        iecc_clock_gate u_gate (
            .clk         (reg_clk),
            .enable      (write_data_load),
            .test_enable (scan_en),
            .gated_clk   (write_data_clk[lane])
        );

        always_ff @(posedge write_data_clk[lane]) begin
            write_data[8*lane +: 8] <= axi_wdata[8*lane +: 8];
        end
    end

    // axi read channel
    always_comb begin
        case (axi_araddr)
            ADDRESS_ID:                  read_data = {ID_VALUE[31:8], metal_revision};
            ADDRESS_CONFIG:              read_data = CONFIG_VALUE;
            ADDRESS_CHECK_BASE:          read_data = {8'd0, check_base};
            ADDRESS_ALARM_STATUS:        read_data = {28'd0, status};
            ADDRESS_PARITY_STAGE:        read_data = {29'd0, parity_stage};
            ADDRESS_MEMORY_SOURCE:       read_data = {29'd0, memory_source};
            ADDRESS_CORRECTED_COUNT:     read_data = counts[COUNT_CORRECTED];
            ADDRESS_UNCORRECTABLE_COUNT: read_data = counts[COUNT_UNCORRECTABLE];
            ADDRESS_PARITY_COUNT:        read_data = counts[COUNT_PARITY];
            ADDRESS_MEMORY_COUNT:        read_data = counts[COUNT_MEMORY];
            ADDRESS_INPUT_COUNT:         read_data = counts[COUNT_INPUT];
            ADDRESS_CORRECTED_LOG:       read_data = {corrected_log_valid, 4'd0, corrected_log_beat, corrected_log_address};
            ADDRESS_CORRECTED_SYNDROME:  read_data = {24'd0, corrected_log_syndrome};
            ADDRESS_UNCORRECTABLE_LOG:   read_data = {uncorrectable_log_valid, uncorrectable_log_poison, 3'd0, uncorrectable_log_beat, uncorrectable_log_address};
            ADDRESS_INJECT_CTRL:         read_data = {13'd0, arm[7:5], 5'd0, arm[4:2], 6'd0, arm[1:0]};
            ADDRESS_INJECT_BIT:          read_data = {26'd0, inject_bit};
            default:                     read_data = 32'd0;
        endcase
    end

    always_ff @(posedge reg_clk or negedge reg_rst_n_reg) begin
        if (!reg_rst_n_reg) begin
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
            axi_rresp <= RESP_OKAY;
        end else if (axi_arready && axi_arvalid) begin
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b1;
            axi_rresp <= mapped(axi_araddr) ? RESP_OKAY : RESP_SLVERR;
        end else if (axi_rvalid) begin
            axi_rvalid <= !axi_rready;
            axi_arready <= axi_rready;
        end else begin
            axi_arready <= 1'b1;
        end
    end

    logic axi_rdata_load;
    logic [3:0] axi_rdata_clk;

    assign axi_rdata_load = axi_arready && axi_arvalid;

    for (genvar lane = 0; lane < 4; lane++) begin : g_axi_rdata_lane
        iecc_clock_gate u_gate (
            .clk         (reg_clk),
            .enable      (axi_rdata_load),
            .test_enable (scan_en),
            .gated_clk   (axi_rdata_clk[lane])
        );

        always_ff @(posedge axi_rdata_clk[lane] or negedge reg_rst_n_reg) begin
            if (!reg_rst_n_reg) begin
                axi_rdata[8*lane +: 8] <= '0;
            end else begin
                axi_rdata[8*lane +: 8] <= read_data[8*lane +: 8];
            end
        end
    end

    // write strobe into core_clk
    // A mapped write flips write_toggle on reg_clk, and the change is
    // detected on core_clk. The pulse is then one core cycle wide however
    // the two clocks line up, and the written word holds until the next
    // write, which comes at least two reg_clk cycles later.
    logic write_toggle_seen;
    logic write_pulse;

    // A write taken at the edge at which the core reset reaches the
    // settings waits here until the release, and is then written.
    always_ff @(posedge core_clk) begin
        if (!reg_rst_n_seen) begin
            write_toggle_seen <= 1'b0;
        end else if (settings_rst_n) begin
            write_toggle_seen <= write_toggle;
        end
    end

    assign write_pulse = reg_rst_n_seen && settings_rst_n && (write_toggle != write_toggle_seen);

    logic select_check_base;
    logic select_alarm_status;
    logic select_parity_stage;
    logic select_memory_source;
    logic clear_corrected_count;
    logic clear_uncorrectable_count;
    logic clear_parity_count;
    logic clear_memory_count;
    logic clear_input_count;
    logic clear_corrected_log;
    logic clear_uncorrectable_log;
    logic select_inject_ctrl;
    logic select_inject_bit;

    assign select_check_base         = write_pulse && write_word == ADDRESS_CHECK_BASE[6:2];
    assign select_alarm_status       = write_pulse && write_word == ADDRESS_ALARM_STATUS[6:2];
    assign select_parity_stage       = write_pulse && write_word == ADDRESS_PARITY_STAGE[6:2];
    assign select_memory_source      = write_pulse && write_word == ADDRESS_MEMORY_SOURCE[6:2];
    assign clear_corrected_count     = write_pulse && write_word == ADDRESS_CORRECTED_COUNT[6:2];
    assign clear_uncorrectable_count = write_pulse && write_word == ADDRESS_UNCORRECTABLE_COUNT[6:2];
    assign clear_parity_count        = write_pulse && write_word == ADDRESS_PARITY_COUNT[6:2];
    assign clear_memory_count        = write_pulse && write_word == ADDRESS_MEMORY_COUNT[6:2];
    assign clear_input_count         = write_pulse && write_word == ADDRESS_INPUT_COUNT[6:2];
    assign clear_corrected_log       = write_pulse && write_word == ADDRESS_CORRECTED_LOG[6:2];
    assign clear_uncorrectable_log   = write_pulse && write_word == ADDRESS_UNCORRECTABLE_LOG[6:2];
    assign select_inject_ctrl        = write_pulse && write_word == ADDRESS_INJECT_CTRL[6:2];
    assign select_inject_bit         = write_pulse && write_word == ADDRESS_INJECT_BIT[6:2];

    // check region base, a gate a byte
    logic [2:0] check_base_load;
    logic [2:0] check_base_clk;

    for (genvar b = 0; b < 3; b++) begin : g_check_base
        assign check_base_load[b] = select_check_base && write_strobe[b];

        iecc_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (check_base_load[b]),
            .test_enable (scan_en),
            .gated_clk   (check_base_clk[b])
        );

        always_ff @(posedge check_base_clk[b] or negedge settings_rst_n) begin
            if (!settings_rst_n) begin
                check_base[8*b +: 8] <= '0;
            end else begin
                check_base[8*b +: 8] <= write_data[8*b +: 8];
            end
        end
    end

    // status clears
    assign status_clear = {4{select_alarm_status && write_strobe[0]}} & write_data[3:0];
    assign stage_clear  = {3{select_parity_stage && write_strobe[0]}} & write_data[2:0];
    assign source_clear = {3{select_memory_source && write_strobe[0]}} & write_data[2:0];

    assign uncorrectable_event_count = {uncorrectable_event & poison_event, uncorrectable_event ^ poison_event};

    // event capture for the counters
    logic        corrected_event_q;
    logic        uncorrectable_event_q;
    logic        poison_event_q;
    logic [2:0]  parity_event_q;
    logic [2:0]  memory_event_q;
    logic        input_event_q;

    always_ff @(posedge core_clk or negedge reg_rst_n_core) begin
        if (!reg_rst_n_core) begin
            corrected_event_q <= 1'b0;
            uncorrectable_event_q <= 1'b0;
            poison_event_q <= 1'b0;
            parity_event_q <= 3'b0;
            memory_event_q <= 3'b0;
            input_event_q <= 1'b0;
        end else begin
            corrected_event_q <= corrected_event;
            uncorrectable_event_q <= uncorrectable_event;
            poison_event_q <= poison_event;
            parity_event_q <= parity_event;
            memory_event_q <= memory_event;
            input_event_q <= input_event;
        end
    end

    // counters
    // segment_full holds the all-ones flag of each 4-bit segment from the
    // cycle before, so that no carry ripples through 32 bits in one cycle.
    // A flag is stale only in the cycle after a carry or a clear, and the
    // low segment cannot carry then, because it holds at most 3 and the
    // increment is at most 3.
    logic [4:0][1:0] increments;
    logic [4:0]      count_clears;
    logic [7:1]      segment_full [5];

    assign increments[COUNT_CORRECTED]     = {1'b0, corrected_event_q};
    assign increments[COUNT_UNCORRECTABLE] = {uncorrectable_event_q & poison_event_q, uncorrectable_event_q ^ poison_event_q};
    assign increments[COUNT_PARITY]        = event_total(parity_event_q);
    assign increments[COUNT_MEMORY]        = event_total(memory_event_q);
    assign increments[COUNT_INPUT]         = {1'b0, input_event_q};

    assign count_clears = {clear_input_count, clear_memory_count, clear_parity_count,
                           clear_uncorrectable_count, clear_corrected_count};

    for (genvar i = 0; i < 5; i++) begin : g_count
        always_ff @(posedge core_clk or negedge reg_rst_n_core) begin
            if (!reg_rst_n_core) begin
                counts[i] <= 32'd0;
                segment_full[i] <= 7'd0;
            end else begin
                if (count_clears[i]) begin
                    counts[i] <= 32'(increments[i]);
                end else begin
                    counts[i] <= count_next(counts[i], segment_full[i], increments[i]);
                end
                for (int s = 1; s < 8; s++) begin
                    segment_full[i][s] <= &counts[i][4*s +: 4];
                end
            end
        end
    end

    // report fields
    // The logs load from the captured event bits and from copies of the
    // fields taken at the same edge. The fields change only at clock edges
    // and the copies load on enables without a reset, so that an event
    // caught by the fall of rst_n is logged whole or not at all.
    logic [23:0] corrected_address_q;
    logic [2:0]  corrected_beat_q;
    logic [7:0]  corrected_syndrome_q;
    logic [23:0] uncorrectable_address_q;
    logic [2:0]  uncorrectable_beat_q;
    logic [23:0] poison_address_q;
    logic [2:0]  poison_beat_q;
    logic [3:0]  read_report_clk;
    logic [3:0]  poison_report_clk;

    for (genvar lane = 0; lane < 4; lane++) begin : g_report_lane
        iecc_clock_gate u_read_gate (
            .clk         (core_clk),
            .enable      (read_report_load),
            .test_enable (scan_en),
            .gated_clk   (read_report_clk[lane])
        );

        iecc_clock_gate u_poison_gate (
            .clk         (core_clk),
            .enable      (poison_report_load),
            .test_enable (scan_en),
            .gated_clk   (poison_report_clk[lane])
        );
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_report_address_lane
        always_ff @(posedge read_report_clk[lane]) begin
            corrected_address_q[8*lane +: 8] <= corrected_address[8*lane +: 8];
            uncorrectable_address_q[8*lane +: 8] <= uncorrectable_address[8*lane +: 8];
        end

        always_ff @(posedge poison_report_clk[lane]) begin
            poison_address_q[8*lane +: 8] <= poison_address[8*lane +: 8];
        end
    end

    always_ff @(posedge read_report_clk[3]) begin
        corrected_beat_q <= corrected_beat;
        corrected_syndrome_q <= corrected_syndrome;
        uncorrectable_beat_q <= uncorrectable_beat;
    end

    always_ff @(posedge poison_report_clk[3]) begin
        poison_beat_q <= poison_beat;
    end

    // corrected log
    always_ff @(posedge core_clk or negedge reg_rst_n_core) begin
        if (!reg_rst_n_core) begin
            corrected_log_valid <= 1'b0;
            corrected_log_beat <= 3'd0;
        end else if (corrected_event_q && (clear_corrected_log || !corrected_log_valid)) begin
            corrected_log_valid <= 1'b1;
            corrected_log_beat <= corrected_beat_q;
        end else if (clear_corrected_log) begin
            corrected_log_valid <= 1'b0;
            corrected_log_beat <= 3'd0;
        end
    end

    // A clear without an event loads zeros into the address and syndrome.
    logic       corrected_log_load;
    logic [2:0] corrected_log_address_clk;
    logic       corrected_log_syndrome_clk;

    assign corrected_log_load = clear_corrected_log || (corrected_event_q && !corrected_log_valid);

    for (genvar lane = 0; lane < 3; lane++) begin : g_corrected_log_address_lane
        iecc_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (corrected_log_load),
            .test_enable (scan_en),
            .gated_clk   (corrected_log_address_clk[lane])
        );

        always_ff @(posedge corrected_log_address_clk[lane] or negedge reg_rst_n_core) begin
            if (!reg_rst_n_core) begin
                corrected_log_address[8*lane +: 8] <= '0;
            end else begin
                corrected_log_address[8*lane +: 8] <= corrected_event_q ? corrected_address_q[8*lane +: 8] : 8'd0;
            end
        end
    end

    iecc_clock_gate u_corrected_log_syndrome_gate (
        .clk         (core_clk),
        .enable      (corrected_log_load),
        .test_enable (scan_en),
        .gated_clk   (corrected_log_syndrome_clk)
    );

    always_ff @(posedge corrected_log_syndrome_clk or negedge reg_rst_n_core) begin
        if (!reg_rst_n_core) begin
            corrected_log_syndrome <= '0;
        end else begin
            corrected_log_syndrome <= corrected_event_q ? corrected_syndrome_q : 8'd0;
        end
    end

    // uncorrectable log, read errors first
    always_ff @(posedge core_clk or negedge reg_rst_n_core) begin
        if (!reg_rst_n_core) begin
            uncorrectable_log_valid <= 1'b0;
            uncorrectable_log_poison <= 1'b0;
            uncorrectable_log_beat <= 3'd0;
        end else if (uncorrectable_event_q && (clear_uncorrectable_log || !uncorrectable_log_valid)) begin
            uncorrectable_log_valid <= 1'b1;
            uncorrectable_log_poison <= 1'b0;
            uncorrectable_log_beat <= uncorrectable_beat_q;
        end else if (poison_event_q && (clear_uncorrectable_log || !uncorrectable_log_valid)) begin
            uncorrectable_log_valid <= 1'b1;
            uncorrectable_log_poison <= 1'b1;
            uncorrectable_log_beat <= poison_beat_q;
        end else if (clear_uncorrectable_log) begin
            uncorrectable_log_valid <= 1'b0;
            uncorrectable_log_poison <= 1'b0;
            uncorrectable_log_beat <= 3'd0;
        end
    end

    logic [23:0] uncorrectable_log_address_next;

    assign uncorrectable_log_address_next = uncorrectable_event_q ? uncorrectable_address_q
        : (poison_event_q ? poison_address_q : 24'd0);

    logic uncorrectable_log_address_load;
    logic [2:0] uncorrectable_log_address_clk;

    assign uncorrectable_log_address_load = clear_uncorrectable_log || ((uncorrectable_event_q || poison_event_q) && !uncorrectable_log_valid);

    for (genvar lane = 0; lane < 3; lane++) begin : g_uncorrectable_log_address_lane
        iecc_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (uncorrectable_log_address_load),
            .test_enable (scan_en),
            .gated_clk   (uncorrectable_log_address_clk[lane])
        );

        always_ff @(posedge uncorrectable_log_address_clk[lane] or negedge reg_rst_n_core) begin
            if (!reg_rst_n_core) begin
                uncorrectable_log_address[8*lane +: 8] <= '0;
            end else begin
                uncorrectable_log_address[8*lane +: 8] <= uncorrectable_log_address_next[8*lane +: 8];
            end
        end
    end

    // injection arms
    // Either reset disarms. A write in the cycle of a done pulse wins, to
    // keep a fresh arm.
    logic       arm_reset_n;
    logic [7:0] arm_done;
    logic [7:0] arm_write;
    logic [7:0] arm_value;

    assign arm_reset_n = settings_rst_n & reg_settings_rst_n;
    assign arm_done = {inject_cword_done, inject_rbuf_done, inject_wbuf_done,
                       inject_merge_done, inject_decoder_done, inject_encoder_done,
                       inject_double_done, inject_single_done};
    assign arm_write = {8{select_inject_ctrl}} & {{3{write_strobe[2]}}, {3{write_strobe[1]}}, {2{write_strobe[0]}}};
    assign arm_value = {write_data[18:16], write_data[10:8], write_data[1:0]};

    always_ff @(posedge core_clk or negedge arm_reset_n) begin
        if (!arm_reset_n) begin
            arm <= 8'd0;
        end else begin
            arm <= (arm & ~arm_done & ~arm_write) | (arm_value & arm_write);
        end
    end

    assign inject_single  = arm[0];
    assign inject_double  = arm[1];
    assign inject_encoder = arm[2];
    assign inject_decoder = arm[3];
    assign inject_merge   = arm[4];
    assign inject_wbuf    = arm[5];
    assign inject_rbuf    = arm[6];
    assign inject_cword   = arm[7];

    always_ff @(posedge core_clk or negedge reg_settings_rst_n) begin
        if (!reg_settings_rst_n) begin
            inject_bit <= 6'd0;
        end else if (select_inject_bit && write_strobe[0]) begin
            inject_bit <= write_data[5:0];
        end
    end

endmodule
