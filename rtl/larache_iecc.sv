module larache_iecc #(
    parameter int REQ_ENTRIES = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_rst_n,
    input  logic        reg_clk_en,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        arb_wc_valid,
    output logic        arb_wc_ready,
    input  logic [23:0] arb_wc_addr,
    input  logic        arb_wd_valid,
    output logic        arb_wd_ready,
    input  logic        arb_wd_last,
    input  logic [63:0] arb_wd_data,
    input  logic [7:0]  arb_wd_strb,
    input  logic [7:0]  arb_wd_par,
    input  logic        arb_rc_valid,
    output logic        arb_rc_ready,
    input  logic [23:0] arb_rc_addr,
    input  logic [5:0]  arb_rc_id,
    output logic        arb_rr_valid,
    input  logic        arb_rr_ready,
    output logic [5:0]  arb_rr_id,
    output logic        arb_rr_last,
    output logic        arb_rr_corrected,
    output logic        arb_rr_error,
    output logic [63:0] arb_rr_data,
    output logic [7:0]  arb_rr_par,

    output logic        sch_cmd_valid,
    input  logic        sch_cmd_ready,
    output logic        sch_cmd_write,
    output logic [23:0] sch_cmd_addr,
    output logic [5:0]  sch_cmd_id,
    output logic        sch_wd_valid,
    input  logic        sch_wd_ready,
    output logic        sch_wd_last,
    output logic [63:0] sch_wd_data,
    input  logic        sch_rd_valid,
    input  logic [5:0]  sch_rd_id,
    input  logic        sch_rd_last,
    input  logic [63:0] sch_rd_data,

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

    output logic        alarm_parity,
    output logic        alarm_memory,
    output logic        alarm_uncorrectable,
    output logic        alarm_input
);

    localparam int ENTRY_BITS = $clog2(REQ_ENTRIES);

    // chains are stitched after placement
    assign scan_out = 8'd0;

    // clocks and resets
    logic reg_clk;
    logic core_rst_n;
    logic reg_rst_n_reg;
    logic reg_rst_n_core;
    logic core_rst_n_seen;
    logic reg_rst_n_seen;

    iecc_clock_divider u_clock_divider (
        .clk        (clk),
        .reg_clk_en (reg_clk_en),
        .scan_en    (scan_en),
        .reg_clk    (reg_clk)
    );

    iecc_reset_sync u_core_reset_sync (
        .clk          (clk),
        .reset_n      (rst_n),
        .scan_mode    (scan_mode),
        .reset_n_sync (core_rst_n)
    );

    // resets seen on reg_clk as data, for the register settings and the
    // write handshake, which must change only at clock edges
    iecc_reset_seen u_core_reset_seen (
        .clk          (reg_clk),
        .reset_n      (rst_n),
        .scan_mode    (scan_mode),
        .reset_n_seen (core_rst_n_seen)
    );

    iecc_reset_seen u_reg_reset_seen (
        .clk          (reg_clk),
        .reset_n      (reg_rst_n),
        .scan_mode    (scan_mode),
        .reset_n_seen (reg_rst_n_seen)
    );

    iecc_reset_sync u_reg_reset_sync (
        .clk          (reg_clk),
        .reset_n      (reg_rst_n),
        .scan_mode    (scan_mode),
        .reset_n_sync (reg_rst_n_reg)
    );

    iecc_reset_sync u_reg_reset_core_sync (
        .clk          (clk),
        .reset_n      (reg_rst_n),
        .scan_mode    (scan_mode),
        .reset_n_sync (reg_rst_n_core)
    );

    // write command and beats
    logic                  command_accept;
    logic [1:0]            command_backlog;
    logic                  command_wanted;
    logic [23:0]           command_address;
    logic [4:0]            command_slot;
    logic                  command_take;
    logic                  command_space;
    logic                  line_done;
    logic [4:0]            line_done_slot;
    logic                  line_done_full;
    logic                  slot_release;
    logic [4:0]            slot_release_slot;

    // merge
    logic                  merge_start;
    logic [1:0]            merge_last;
    logic [19:0]           merge_slots;
    logic [4:0]            merge_old_slot;
    logic [23:0]           merge_address;
    logic                  merge_busy;
    logic                  merge_done;
    logic                  merge_wbuf_read;
    logic [7:0]            merge_wbuf_address;
    logic                  merge_rbuf_read;
    logic [7:0]            merge_rbuf_address;
    logic                  merge_release;
    logic                  merge_release_next;
    logic [4:0]            merge_release_slot;
    logic                  merge_write;
    logic [7:0]            merge_write_address;
    logic [63:0]           merge_write_data;
    logic [7:0]            merge_write_parity;
    logic [7:0]            merge_write_strobe;
    logic [63:0]           wbuf_data;
    logic [7:0]            wbuf_parity;
    logic [7:0]            wbuf_strobe;
    logic [63:0]           rbuf_data;
    logic [7:0]            rbuf_parity;
    logic                  rbuf_uncorrectable;

    // issue
    logic                  issue_valid;
    logic                  issue_write;
    logic                  issue_merge;
    logic [23:0]           issue_address;
    logic [4:0]            issue_slot;
    logic [5:0]            issue_id;
    logic                  issue_way;
    logic [ENTRY_BITS-1:0] issue_entry;
    logic                  issue_taken;
    logic [4:0]            issue_rbuf_slot;
    logic [5:0]            read_slots;
    logic [2:0]            write_slots;

    // check-line cache
    logic                  lookup_valid;
    logic [15:0]           lookup_tag;
    logic [4:0]            lookup_set;
    logic                  lookup_set_miss;
    logic                  lookup_urgent;
    logic                  lookup_hit;
    logic                  lookup_way;
    logic                  lookup_missing;
    logic                  lookup_filling;
    logic                  miss_request;
    logic [20:0]           miss_request_line;
    logic                  victim_taken;
    logic                  fill_done;
    logic                  fill_done_way;
    logic [20:0]           engine_line;
    logic                  miss_valid;
    logic                  miss_write;
    logic [23:0]           miss_address;
    logic                  miss_way;
    logic [4:0]            miss_set;
    logic                  miss_taken;
    logic                  pinned_way_0;
    logic                  pinned_way_1;
    logic                  check_written;
    logic [ENTRY_BITS-1:0] check_written_entry;

    // check-word banks
    logic [63:0]           check_word_0;
    logic [63:0]           check_word_1;
    logic                  writeback_read;
    logic                  writeback_read_way;
    logic [7:0]            writeback_read_address;
    logic                  writeback_grant;
    logic                  hold_free;
    logic                  hold_write;
    logic [63:0]           hold_word;
    logic [7:0]            hold_parity;
    logic                  hold_way;
    logic [7:0]            hold_address;
    logic [ENTRY_BITS-1:0] hold_entry;
    logic                  check_read;
    logic                  check_read_way;
    logic [7:0]            check_read_address;
    logic                  read_unpin;
    logic [4:0]            read_unpin_slot;
    logic                  fill_write;
    logic [2:0]            fill_beat;
    logic                  fill_last;
    logic [63:0]           fill_data;
    logic [7:0]            fill_parity;

    // read pipeline to the decoder
    logic                  beat_valid;
    logic                  beat_first;
    logic                  beat_last;
    logic [2:0]            beat_index;
    logic [4:0]            beat_slot;
    logic                  beat_merge;
    logic                  beat_way;
    logic [23:0]           beat_address;
    logic [5:0]            beat_id;
    logic [63:0]           beat_data;
    logic [7:0]            beat_parity;
    logic [7:0]            beat_partial;
    logic                  beat_partial_error;
    logic                  old_line;
    logic [4:0]            old_line_slot;
    logic [4:0]            drain_slot;
    logic [5:0]            drain_id;
    logic                  return_release;
    logic                  return_release_next;
    logic [4:0]            return_release_slot;

    // memory ports
    logic                  wbuf_write;
    logic [7:0]            wbuf_write_address;
    logic [63:0]           wbuf_write_data;
    logic [15:0]           wbuf_write_side;
    logic                  wbuf_read;
    logic [7:0]            wbuf_read_address;
    logic [63:0]           wbuf_read_word;
    logic [15:0]           wbuf_read_side;
    logic                  rbuf_write;
    logic [7:0]            rbuf_write_address;
    logic [63:0]           rbuf_write_data;
    logic [15:0]           rbuf_write_side;
    logic                  rbuf_read;
    logic [7:0]            rbuf_read_address;
    logic [63:0]           rbuf_read_word;
    logic [15:0]           rbuf_read_side;
    logic                  cword_enable [2];
    logic                  cword_write [2];
    logic [7:0]            cword_address [2];
    logic [63:0]           cword_write_data [2];
    logic [63:0]           cword_read_data [2];
    logic [15:0]           cpar_write_data [2];
    logic [15:0]           cpar_read_data [2];

    // registers, events and injection
    logic [23:0]           check_base;
    logic                  corrected_event;
    logic [23:0]           corrected_address;
    logic [2:0]            corrected_beat;
    logic [7:0]            corrected_syndrome;
    logic                  uncorrectable_event;
    logic [23:0]           uncorrectable_address;
    logic [2:0]            uncorrectable_beat;
    logic                  poison_event;
    logic [23:0]           poison_address;
    logic [2:0]            poison_beat;
    logic                  read_report_load;
    logic                  poison_report_load;
    logic                  encoder_event;
    logic                  decoder_event;
    logic                  merge_event;
    logic                  wbuf_event;
    logic                  rbuf_event;
    logic                  cword_event;
    logic                  input_event;
    logic [3:0]            status;
    logic [2:0]            parity_stage;
    logic [2:0]            memory_source;
    logic [3:0]            status_clear;
    logic [2:0]            stage_clear;
    logic [2:0]            source_clear;
    logic [1:0]            uncorrectable_event_count;
    logic                  inject_single;
    logic                  inject_double;
    logic [5:0]            inject_bit;
    logic                  inject_encoder;
    logic                  inject_decoder;
    logic                  inject_merge;
    logic                  inject_wbuf;
    logic                  inject_rbuf;
    logic                  inject_cword;
    logic                  inject_single_done;
    logic                  inject_double_done;
    logic                  inject_encoder_done;
    logic                  inject_decoder_done;
    logic                  inject_merge_done;
    logic                  inject_wbuf_done;
    logic                  inject_rbuf_done;
    logic                  inject_cword_done;

    iecc_write_ingress u_write_ingress (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .arb_wc_valid        (arb_wc_valid),
        .arb_wc_ready        (arb_wc_ready),
        .arb_wc_addr         (arb_wc_addr),
        .arb_wd_valid        (arb_wd_valid),
        .arb_wd_ready        (arb_wd_ready),
        .arb_wd_last         (arb_wd_last),
        .arb_wd_data         (arb_wd_data),
        .arb_wd_strb         (arb_wd_strb),
        .arb_wd_par          (arb_wd_par),
        .command_accept      (command_accept),
        .command_backlog     (command_backlog),
        .command_wanted      (command_wanted),
        .command_address     (command_address),
        .command_slot        (command_slot),
        .command_take        (command_take),
        .command_space       (command_space),
        .line_done           (line_done),
        .line_done_slot      (line_done_slot),
        .line_done_full      (line_done_full),
        .slot_release        (slot_release),
        .slot_release_slot   (slot_release_slot),
        .merge_write         (merge_write),
        .merge_write_address (merge_write_address),
        .merge_write_data    (merge_write_data),
        .merge_write_parity  (merge_write_parity),
        .merge_write_strobe  (merge_write_strobe),
        .wbuf_write          (wbuf_write),
        .wbuf_write_address  (wbuf_write_address),
        .wbuf_write_data     (wbuf_write_data),
        .wbuf_write_side     (wbuf_write_side),
        .inject_wbuf         (inject_wbuf),
        .inject_wbuf_done    (inject_wbuf_done),
        .input_event         (input_event)
    );

    iecc_request_table #(
        .REQ_ENTRIES (REQ_ENTRIES)
    ) u_request_table (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .arb_rc_valid        (arb_rc_valid),
        .arb_rc_ready        (arb_rc_ready),
        .arb_rc_addr         (arb_rc_addr),
        .arb_rc_id           (arb_rc_id),
        .command_accept      (command_accept),
        .command_backlog     (command_backlog),
        .command_wanted      (command_wanted),
        .command_address     (command_address),
        .command_slot        (command_slot),
        .command_take        (command_take),
        .command_space       (command_space),
        .line_done           (line_done),
        .line_done_slot      (line_done_slot),
        .line_done_full      (line_done_full),
        .issue_valid         (issue_valid),
        .issue_write         (issue_write),
        .issue_merge         (issue_merge),
        .issue_address       (issue_address),
        .issue_slot          (issue_slot),
        .issue_id            (issue_id),
        .issue_way           (issue_way),
        .issue_entry         (issue_entry),
        .issue_taken         (issue_taken),
        .issue_rbuf_slot     (issue_rbuf_slot),
        .read_slots          (read_slots),
        .write_slots         (write_slots),
        .read_unpin          (read_unpin),
        .read_unpin_slot     (read_unpin_slot),
        .return_release      (return_release),
        .return_release_slot (return_release_slot),
        .return_release_next (return_release_next),
        .old_line            (old_line),
        .old_line_slot       (old_line_slot),
        .merge_start         (merge_start),
        .merge_last          (merge_last),
        .merge_slots         (merge_slots),
        .merge_old_slot      (merge_old_slot),
        .merge_address       (merge_address),
        .merge_busy          (merge_busy),
        .merge_done          (merge_done),
        .check_written       (check_written),
        .check_written_entry (check_written_entry),
        .lookup_valid        (lookup_valid),
        .lookup_tag          (lookup_tag),
        .lookup_set          (lookup_set),
        .lookup_set_miss     (lookup_set_miss),
        .lookup_urgent       (lookup_urgent),
        .lookup_hit          (lookup_hit),
        .lookup_way          (lookup_way),
        .lookup_missing      (lookup_missing),
        .lookup_filling      (lookup_filling),
        .miss_request        (miss_request),
        .miss_request_line   (miss_request_line),
        .victim_taken        (victim_taken),
        .fill_done           (fill_done),
        .fill_done_way       (fill_done_way),
        .engine_line         (engine_line),
        .miss_set            (miss_set),
        .pinned_way_0        (pinned_way_0),
        .pinned_way_1        (pinned_way_1)
    );

    iecc_check_cache #(
        .REQ_ENTRIES (REQ_ENTRIES)
    ) u_check_cache (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .check_base             (check_base),
        .lookup_valid           (lookup_valid),
        .lookup_tag             (lookup_tag),
        .lookup_set             (lookup_set),
        .lookup_set_miss        (lookup_set_miss),
        .lookup_urgent          (lookup_urgent),
        .lookup_hit             (lookup_hit),
        .lookup_way             (lookup_way),
        .lookup_missing         (lookup_missing),
        .lookup_filling         (lookup_filling),
        .miss_request           (miss_request),
        .miss_request_line      (miss_request_line),
        .victim_taken           (victim_taken),
        .fill_done              (fill_done),
        .fill_done_way          (fill_done_way),
        .engine_line            (engine_line),
        .pinned_way_0           (pinned_way_0),
        .pinned_way_1           (pinned_way_1),
        .miss_valid             (miss_valid),
        .miss_write             (miss_write),
        .miss_address           (miss_address),
        .miss_way               (miss_way),
        .miss_set               (miss_set),
        .miss_taken             (miss_taken),
        .check_read             (check_read),
        .check_read_way         (check_read_way),
        .check_read_address     (check_read_address),
        .fill_write             (fill_write),
        .fill_beat              (fill_beat),
        .fill_last              (fill_last),
        .fill_data              (fill_data),
        .fill_parity            (fill_parity),
        .writeback_read         (writeback_read),
        .writeback_read_way     (writeback_read_way),
        .writeback_read_address (writeback_read_address),
        .writeback_grant        (writeback_grant),
        .hold_free              (hold_free),
        .hold_write             (hold_write),
        .hold_word              (hold_word),
        .hold_parity            (hold_parity),
        .hold_way               (hold_way),
        .hold_address           (hold_address),
        .hold_entry             (hold_entry),
        .check_written          (check_written),
        .check_written_entry    (check_written_entry),
        .check_word_0           (check_word_0),
        .check_word_1           (check_word_1),
        .cword_0_enable         (cword_enable[0]),
        .cword_0_write          (cword_write[0]),
        .cword_0_address        (cword_address[0]),
        .cword_0_write_data     (cword_write_data[0]),
        .cword_0_read_data      (cword_read_data[0]),
        .cpar_0_write_data      (cpar_write_data[0]),
        .cpar_0_read_data       (cpar_read_data[0]),
        .cword_1_enable         (cword_enable[1]),
        .cword_1_write          (cword_write[1]),
        .cword_1_address        (cword_address[1]),
        .cword_1_write_data     (cword_write_data[1]),
        .cword_1_read_data      (cword_read_data[1]),
        .cpar_1_write_data      (cpar_write_data[1]),
        .cpar_1_read_data       (cpar_read_data[1]),
        .inject_cword           (inject_cword),
        .inject_cword_done      (inject_cword_done),
        .cword_event            (cword_event)
    );

    iecc_merge u_merge (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .start                   (merge_start),
        .start_last              (merge_last),
        .start_slots             (merge_slots),
        .start_old_slot          (merge_old_slot),
        .start_address           (merge_address),
        .busy                    (merge_busy),
        .done                    (merge_done),
        .wbuf_read               (merge_wbuf_read),
        .wbuf_read_address       (merge_wbuf_address),
        .wbuf_read_data          (wbuf_data),
        .wbuf_read_parity        (wbuf_parity),
        .wbuf_read_strobe        (wbuf_strobe),
        .rbuf_read               (merge_rbuf_read),
        .rbuf_read_address       (merge_rbuf_address),
        .rbuf_read_data          (rbuf_data),
        .rbuf_read_parity        (rbuf_parity),
        .rbuf_read_uncorrectable (rbuf_uncorrectable),
        .rbuf_release            (merge_release),
        .rbuf_release_slot       (merge_release_slot),
        .rbuf_release_next       (merge_release_next),
        .wbuf_write              (merge_write),
        .wbuf_write_address      (merge_write_address),
        .wbuf_write_data         (merge_write_data),
        .wbuf_write_parity       (merge_write_parity),
        .wbuf_write_strobe       (merge_write_strobe),
        .inject_merge            (inject_merge),
        .inject_merge_done       (inject_merge_done),
        .parity_event            (merge_event),
        .poison_event            (poison_event),
        .poison_address          (poison_address),
        .poison_beat             (poison_beat),
        .poison_report_load      (poison_report_load)
    );

    iecc_scheduler_port #(
        .REQ_ENTRIES (REQ_ENTRIES)
    ) u_scheduler_port (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .sch_cmd_valid          (sch_cmd_valid),
        .sch_cmd_ready          (sch_cmd_ready),
        .sch_cmd_write          (sch_cmd_write),
        .sch_cmd_addr           (sch_cmd_addr),
        .sch_cmd_id             (sch_cmd_id),
        .sch_wd_valid           (sch_wd_valid),
        .sch_wd_ready           (sch_wd_ready),
        .sch_wd_last            (sch_wd_last),
        .sch_wd_data            (sch_wd_data),
        .sch_rd_valid           (sch_rd_valid),
        .sch_rd_id              (sch_rd_id),
        .sch_rd_last            (sch_rd_last),
        .sch_rd_data            (sch_rd_data),
        .issue_valid            (issue_valid),
        .issue_write            (issue_write),
        .issue_merge            (issue_merge),
        .issue_address          (issue_address),
        .issue_slot             (issue_slot),
        .issue_id               (issue_id),
        .issue_way              (issue_way),
        .issue_entry            (issue_entry),
        .issue_taken            (issue_taken),
        .issue_rbuf_slot        (issue_rbuf_slot),
        .read_slots             (read_slots),
        .write_slots            (write_slots),
        .miss_valid             (miss_valid),
        .miss_write             (miss_write),
        .miss_address           (miss_address),
        .miss_way               (miss_way),
        .miss_set               (miss_set),
        .miss_taken             (miss_taken),
        .return_release         (return_release),
        .return_release_slot    (return_release_slot),
        .merge_release          (merge_release),
        .merge_release_slot     (merge_release_slot),
        .merge_release_next     (merge_release_next),
        .drain_slot             (drain_slot),
        .drain_id               (drain_id),
        .wbuf_read              (wbuf_read),
        .wbuf_read_address      (wbuf_read_address),
        .wbuf_read_word         (wbuf_read_word),
        .wbuf_read_side         (wbuf_read_side),
        .merge_read             (merge_wbuf_read),
        .merge_read_address     (merge_wbuf_address),
        .wbuf_data              (wbuf_data),
        .wbuf_parity            (wbuf_parity),
        .wbuf_strobe            (wbuf_strobe),
        .slot_release           (slot_release),
        .slot_release_slot      (slot_release_slot),
        .check_word_0           (check_word_0),
        .check_word_1           (check_word_1),
        .writeback_read         (writeback_read),
        .writeback_read_way     (writeback_read_way),
        .writeback_read_address (writeback_read_address),
        .writeback_grant        (writeback_grant),
        .hold_free              (hold_free),
        .hold_write             (hold_write),
        .hold_word              (hold_word),
        .hold_parity            (hold_parity),
        .hold_way               (hold_way),
        .hold_address           (hold_address),
        .hold_entry             (hold_entry),
        .check_read             (check_read),
        .check_read_way         (check_read_way),
        .check_read_address     (check_read_address),
        .read_unpin             (read_unpin),
        .read_unpin_slot        (read_unpin_slot),
        .fill_write             (fill_write),
        .fill_beat              (fill_beat),
        .fill_last              (fill_last),
        .fill_data              (fill_data),
        .fill_parity            (fill_parity),
        .beat_valid             (beat_valid),
        .beat_first             (beat_first),
        .beat_last              (beat_last),
        .beat_index             (beat_index),
        .beat_slot              (beat_slot),
        .beat_merge             (beat_merge),
        .beat_way               (beat_way),
        .beat_address           (beat_address),
        .beat_id                (beat_id),
        .beat_data              (beat_data),
        .beat_parity            (beat_parity),
        .beat_partial           (beat_partial),
        .beat_partial_error     (beat_partial_error),
        .inject_single          (inject_single),
        .inject_double          (inject_double),
        .inject_bit             (inject_bit),
        .inject_encoder         (inject_encoder),
        .inject_single_done     (inject_single_done),
        .inject_double_done     (inject_double_done),
        .inject_encoder_done    (inject_encoder_done),
        .encoder_event          (encoder_event),
        .wbuf_event             (wbuf_event)
    );

    iecc_read_return u_read_return (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .arb_rr_valid          (arb_rr_valid),
        .arb_rr_ready          (arb_rr_ready),
        .arb_rr_id             (arb_rr_id),
        .arb_rr_last           (arb_rr_last),
        .arb_rr_corrected      (arb_rr_corrected),
        .arb_rr_error          (arb_rr_error),
        .arb_rr_data           (arb_rr_data),
        .arb_rr_par            (arb_rr_par),
        .beat_valid            (beat_valid),
        .beat_first            (beat_first),
        .beat_last             (beat_last),
        .beat_index            (beat_index),
        .beat_slot             (beat_slot),
        .beat_merge            (beat_merge),
        .beat_way              (beat_way),
        .beat_address          (beat_address),
        .beat_id               (beat_id),
        .beat_data             (beat_data),
        .beat_parity           (beat_parity),
        .beat_partial          (beat_partial),
        .beat_partial_error    (beat_partial_error),
        .check_word_0          (check_word_0),
        .check_word_1          (check_word_1),
        .rbuf_write            (rbuf_write),
        .rbuf_write_address    (rbuf_write_address),
        .rbuf_write_data       (rbuf_write_data),
        .rbuf_write_side       (rbuf_write_side),
        .rbuf_read             (rbuf_read),
        .rbuf_read_address     (rbuf_read_address),
        .rbuf_read_word        (rbuf_read_word),
        .rbuf_read_side        (rbuf_read_side[9:0]),
        .merge_read            (merge_rbuf_read),
        .merge_read_address    (merge_rbuf_address),
        .rbuf_data             (rbuf_data),
        .rbuf_parity           (rbuf_parity),
        .rbuf_uncorrectable    (rbuf_uncorrectable),
        .old_line              (old_line),
        .old_line_slot         (old_line_slot),
        .drain_slot            (drain_slot),
        .drain_id              (drain_id),
        .release_valid         (return_release),
        .release_slot          (return_release_slot),
        .release_next          (return_release_next),
        .inject_decoder        (inject_decoder),
        .inject_rbuf           (inject_rbuf),
        .inject_decoder_done   (inject_decoder_done),
        .inject_rbuf_done      (inject_rbuf_done),
        .corrected_event       (corrected_event),
        .corrected_address     (corrected_address),
        .corrected_beat        (corrected_beat),
        .corrected_syndrome    (corrected_syndrome),
        .uncorrectable_event   (uncorrectable_event),
        .uncorrectable_address (uncorrectable_address),
        .uncorrectable_beat    (uncorrectable_beat),
        .read_report_load      (read_report_load),
        .decoder_event         (decoder_event),
        .rbuf_event            (rbuf_event)
    );

    // write buffer: port A from ingress and merge, port B to egress and merge
    iecc_sram_2p_256x32 u_wbuf_lo (
        .clk          (clk),
        .a_enable     (wbuf_write),
        .a_write      (1'b1),
        .a_address    (wbuf_write_address),
        .a_write_data (wbuf_write_data[31:0]),
        .a_read_data  (),
        .b_enable     (wbuf_read),
        .b_write      (1'b0),
        .b_address    (wbuf_read_address),
        .b_write_data (32'd0),
        .b_read_data  (wbuf_read_word[31:0])
    );

    iecc_sram_2p_256x32 u_wbuf_hi (
        .clk          (clk),
        .a_enable     (wbuf_write),
        .a_write      (1'b1),
        .a_address    (wbuf_write_address),
        .a_write_data (wbuf_write_data[63:32]),
        .a_read_data  (),
        .b_enable     (wbuf_read),
        .b_write      (1'b0),
        .b_address    (wbuf_read_address),
        .b_write_data (32'd0),
        .b_read_data  (wbuf_read_word[63:32])
    );

    iecc_sram_2p_256x16 u_wbuf_par (
        .clk          (clk),
        .a_enable     (wbuf_write),
        .a_write      (1'b1),
        .a_address    (wbuf_write_address),
        .a_write_data (wbuf_write_side),
        .a_read_data  (),
        .b_enable     (wbuf_read),
        .b_write      (1'b0),
        .b_address    (wbuf_read_address),
        .b_write_data (16'd0),
        .b_read_data  (wbuf_read_side)
    );

    // read-return buffer: port A from the decoder, port B to return and merge
    iecc_sram_2p_256x32 u_rbuf_lo (
        .clk          (clk),
        .a_enable     (rbuf_write),
        .a_write      (1'b1),
        .a_address    (rbuf_write_address),
        .a_write_data (rbuf_write_data[31:0]),
        .a_read_data  (),
        .b_enable     (rbuf_read),
        .b_write      (1'b0),
        .b_address    (rbuf_read_address),
        .b_write_data (32'd0),
        .b_read_data  (rbuf_read_word[31:0])
    );

    iecc_sram_2p_256x32 u_rbuf_hi (
        .clk          (clk),
        .a_enable     (rbuf_write),
        .a_write      (1'b1),
        .a_address    (rbuf_write_address),
        .a_write_data (rbuf_write_data[63:32]),
        .a_read_data  (),
        .b_enable     (rbuf_read),
        .b_write      (1'b0),
        .b_address    (rbuf_read_address),
        .b_write_data (32'd0),
        .b_read_data  (rbuf_read_word[63:32])
    );

    iecc_sram_2p_256x16 u_rbuf_par (
        .clk          (clk),
        .a_enable     (rbuf_write),
        .a_write      (1'b1),
        .a_address    (rbuf_write_address),
        .a_write_data (rbuf_write_side),
        .a_read_data  (),
        .b_enable     (rbuf_read),
        .b_write      (1'b0),
        .b_address    (rbuf_read_address),
        .b_write_data (16'd0),
        .b_read_data  (rbuf_read_side)
    );

    // check-word banks and their parity, one pair a way
    iecc_sram_1p_256x64 u_cword_0 (
        .clk        (clk),
        .enable     (cword_enable[0]),
        .write      (cword_write[0]),
        .address    (cword_address[0]),
        .write_data (cword_write_data[0]),
        .read_data  (cword_read_data[0])
    );

    iecc_sram_1p_256x16 u_cpar_0 (
        .clk        (clk),
        .enable     (cword_enable[0]),
        .write      (cword_write[0]),
        .address    (cword_address[0]),
        .write_data (cpar_write_data[0]),
        .read_data  (cpar_read_data[0])
    );

    iecc_sram_1p_256x64 u_cword_1 (
        .clk        (clk),
        .enable     (cword_enable[1]),
        .write      (cword_write[1]),
        .address    (cword_address[1]),
        .write_data (cword_write_data[1]),
        .read_data  (cword_read_data[1])
    );

    iecc_sram_1p_256x16 u_cpar_1 (
        .clk        (clk),
        .enable     (cword_enable[1]),
        .write      (cword_write[1]),
        .address    (cword_address[1]),
        .write_data (cpar_write_data[1]),
        .read_data  (cpar_read_data[1])
    );

    // registers and alarms
    iecc_registers #(
        .REQ_ENTRIES (REQ_ENTRIES)
    ) u_registers (
        .core_clk                  (clk),
        .reg_clk                   (reg_clk),
        .core_rst_n                (core_rst_n),
        .reg_rst_n_reg             (reg_rst_n_reg),
        .reg_rst_n_core            (reg_rst_n_core),
        .core_rst_n_seen           (core_rst_n_seen),
        .reg_rst_n_seen            (reg_rst_n_seen),
        .scan_mode                 (scan_mode),
        .scan_en                   (scan_en),
        .axi_awvalid               (axi_awvalid),
        .axi_awready               (axi_awready),
        .axi_awaddr                (axi_awaddr),
        .axi_wvalid                (axi_wvalid),
        .axi_wready                (axi_wready),
        .axi_wdata                 (axi_wdata),
        .axi_wstrb                 (axi_wstrb),
        .axi_bvalid                (axi_bvalid),
        .axi_bready                (axi_bready),
        .axi_bresp                 (axi_bresp),
        .axi_arvalid               (axi_arvalid),
        .axi_arready               (axi_arready),
        .axi_araddr                (axi_araddr),
        .axi_rvalid                (axi_rvalid),
        .axi_rready                (axi_rready),
        .axi_rdata                 (axi_rdata),
        .axi_rresp                 (axi_rresp),
        .check_base                (check_base),
        .corrected_event           (corrected_event),
        .corrected_address         (corrected_address),
        .corrected_beat            (corrected_beat),
        .corrected_syndrome        (corrected_syndrome),
        .uncorrectable_event       (uncorrectable_event),
        .uncorrectable_address     (uncorrectable_address),
        .uncorrectable_beat        (uncorrectable_beat),
        .poison_event              (poison_event),
        .poison_address            (poison_address),
        .poison_beat               (poison_beat),
        .read_report_load          (read_report_load),
        .poison_report_load        (poison_report_load),
        .parity_event              ({merge_event, decoder_event, encoder_event}),
        .memory_event              ({cword_event, rbuf_event, wbuf_event}),
        .input_event               (input_event),
        .status                    (status),
        .parity_stage              (parity_stage),
        .memory_source             (memory_source),
        .status_clear              (status_clear),
        .stage_clear               (stage_clear),
        .source_clear              (source_clear),
        .uncorrectable_event_count (uncorrectable_event_count),
        .inject_single             (inject_single),
        .inject_double             (inject_double),
        .inject_bit                (inject_bit),
        .inject_encoder            (inject_encoder),
        .inject_decoder            (inject_decoder),
        .inject_merge              (inject_merge),
        .inject_wbuf               (inject_wbuf),
        .inject_rbuf               (inject_rbuf),
        .inject_cword              (inject_cword),
        .inject_single_done        (inject_single_done),
        .inject_double_done        (inject_double_done),
        .inject_encoder_done       (inject_encoder_done),
        .inject_decoder_done       (inject_decoder_done),
        .inject_merge_done         (inject_merge_done),
        .inject_wbuf_done          (inject_wbuf_done),
        .inject_rbuf_done          (inject_rbuf_done),
        .inject_cword_done         (inject_cword_done)
    );

    iecc_alarms u_alarms (
        .clk                       (clk),
        .reg_rst_n_core            (reg_rst_n_core),
        .parity_event              ({merge_event, decoder_event, encoder_event}),
        .memory_event              ({cword_event, rbuf_event, wbuf_event}),
        .uncorrectable_event_count (uncorrectable_event_count),
        .input_event               (input_event),
        .status_clear              (status_clear),
        .stage_clear               (stage_clear),
        .source_clear              (source_clear),
        .status                    (status),
        .parity_stage              (parity_stage),
        .memory_source             (memory_source),
        .alarm_parity              (alarm_parity),
        .alarm_memory              (alarm_memory),
        .alarm_uncorrectable       (alarm_uncorrectable),
        .alarm_input               (alarm_input)
    );

endmodule
