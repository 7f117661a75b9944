module iecc_scheduler_port #(
    parameter int REQ_ENTRIES = 32,
    localparam int ENTRY_BITS = $clog2(REQ_ENTRIES)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    output logic                  sch_cmd_valid,
    input  logic                  sch_cmd_ready,
    output logic                  sch_cmd_write,
    output logic [23:0]           sch_cmd_addr,
    output logic [5:0]            sch_cmd_id,
    output logic                  sch_wd_valid,
    input  logic                  sch_wd_ready,
    output logic                  sch_wd_last,
    output logic [63:0]           sch_wd_data,
    input  logic                  sch_rd_valid,
    input  logic [5:0]            sch_rd_id,
    input  logic                  sch_rd_last,
    input  logic [63:0]           sch_rd_data,

    input  logic                  issue_valid,
    input  logic                  issue_write,
    input  logic                  issue_merge,
    input  logic [23:0]           issue_address,
    input  logic [4:0]            issue_slot,
    input  logic [5:0]            issue_id,
    input  logic                  issue_way,
    input  logic [ENTRY_BITS-1:0] issue_entry,
    output logic                  issue_taken,
    output logic [4:0]            issue_rbuf_slot,
    output logic [5:0]            read_slots,
    output logic [2:0]            write_slots,

    input  logic                  miss_valid,
    input  logic                  miss_write,
    input  logic [23:0]           miss_address,
    input  logic                  miss_way,
    input  logic [4:0]            miss_set,
    output logic                  miss_taken,

    input  logic                  return_release,
    input  logic [4:0]            return_release_slot,
    input  logic                  merge_release,
    input  logic [4:0]            merge_release_slot,
    input  logic                  merge_release_next,
    input  logic [4:0]            drain_slot,
    output logic [5:0]            drain_id,

    output logic                  wbuf_read,
    output logic [7:0]            wbuf_read_address,
    input  logic [63:0]           wbuf_read_word,
    input  logic [15:0]           wbuf_read_side,
    input  logic                  merge_read,
    input  logic [7:0]            merge_read_address,
    output logic [63:0]           wbuf_data,
    output logic [7:0]            wbuf_parity,
    output logic [7:0]            wbuf_strobe,
    output logic                  slot_release,
    output logic [4:0]            slot_release_slot,

    input  logic [63:0]           check_word_0,
    input  logic [63:0]           check_word_1,
    output logic                  writeback_read,
    output logic                  writeback_read_way,
    output logic [7:0]            writeback_read_address,
    input  logic                  writeback_grant,
    input  logic                  hold_free,
    output logic                  hold_write,
    output logic [63:0]           hold_word,
    output logic [7:0]            hold_parity,
    output logic                  hold_way,
    output logic [7:0]            hold_address,
    output logic [ENTRY_BITS-1:0] hold_entry,

    output logic                  check_read,
    output logic                  check_read_way,
    output logic [7:0]            check_read_address,
    output logic                  read_unpin,
    output logic [4:0]            read_unpin_slot,
    output logic                  fill_write,
    output logic [2:0]            fill_beat,
    output logic                  fill_last,
    output logic [63:0]           fill_data,
    output logic [7:0]            fill_parity,

    output logic                  beat_valid,
    output logic                  beat_first,
    output logic                  beat_last,
    output logic [2:0]            beat_index,
    output logic [4:0]            beat_slot,
    output logic                  beat_merge,
    output logic                  beat_way,
    output logic [23:0]           beat_address,
    output logic [5:0]            beat_id,
    output logic [63:0]           beat_data,
    output logic [7:0]            beat_parity,
    output logic [7:0]            beat_partial,
    output logic                  beat_partial_error,

    input  logic                  inject_single,
    input  logic                  inject_double,
    input  logic [5:0]            inject_bit,
    input  logic                  inject_encoder,
    output logic                  inject_single_done,
    output logic                  inject_double_done,
    output logic                  inject_encoder_done,
    output logic                  encoder_event,
    output logic                  wbuf_event
);

    localparam logic [5:0] FILL_ID = 6'h20;

    function automatic logic [4:0] fold(logic [20:0] check_line);
        return check_line[4:0] ^ check_line[9:5] ^ check_line[14:10] ^ check_line[19:15] ^ {4'd0, check_line[20]};
    endfunction

    // command sources
    logic        command_room;
    logic        queue_room;
    logic        rbuf_room;
    logic        command_push;
    logic        push_write;
    logic [23:0] push_address;
    logic [5:0]  push_id;
    logic        command_load;
    logic        command_pop;
    logic        command_skid_push;
    logic [30:0] command_skid [2];
    logic [1:0]  command_count;
    logic        command_head;
    logic        command_tail;

    logic [31:0] rbuf_free;
    logic [5:0]  rbuf_free_count;

    logic [23:0] slot_address [32];
    logic        slot_way [32];
    logic        slot_merge [32];
    logic [5:0]  slot_id [32];

    assign command_room = command_count <= 2'd1;
    assign rbuf_room = rbuf_free_count != 6'd0;
    // A slot counts from the cycle before its release, which is certain by
    // then. A read picked in that cycle is offered two cycles later, when the
    // slot is free. The read return's early release comes late in the cycle
    // and joins in the table instead.
    assign read_slots = rbuf_free_count + {5'd0, return_release} + {5'd0, merge_release}
        + {5'd0, merge_release_next};
    assign miss_taken = miss_valid && command_room && (!miss_write || queue_room);
    assign issue_taken = issue_valid && !miss_valid && command_room && (issue_write ? queue_room : rbuf_room);
    assign command_push = miss_taken || issue_taken;
    assign push_write = miss_taken ? miss_write : issue_write;
    assign push_address = miss_taken ? miss_address : issue_address;

    always_comb begin
        issue_rbuf_slot = 5'd0;
        for (int s = 31; s >= 0; s--) begin
            if (rbuf_free[s]) begin
                issue_rbuf_slot = 5'(s);
            end
        end
    end

    always_comb begin
        if (push_write) begin
            push_id = 6'd0;
        end else if (miss_taken) begin
            push_id = FILL_ID;
        end else begin
            push_id = {1'b0, issue_rbuf_slot};
        end
    end

    // command skid and output register
    assign command_load = sch_cmd_ready || !sch_cmd_valid;
    assign command_pop = command_load && (command_count != 2'd0);
    assign command_skid_push = command_push && ((command_count != 2'd0) || !command_load);

    logic [30:0] push_word;
    logic [30:0] command_word;

    assign push_word = {push_write, push_address, push_id};
    assign command_word = (command_count != 2'd0) ? command_skid[command_head] : push_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sch_cmd_valid <= 1'b0;
            command_count <= 2'd0;
            command_head <= 1'b0;
            command_tail <= 1'b0;
        end else begin
            if (command_load) begin
                sch_cmd_valid <= (command_count != 2'd0) || command_push;
            end
            if (command_skid_push) begin
                command_tail <= !command_tail;
            end
            if (command_pop) begin
                command_head <= !command_head;
            end
            command_count <= command_count + {1'b0, command_skid_push} - {1'b0, command_pop};
        end
    end

    // command output register
    logic       command_output_load;
    logic [3:0] command_output_clk;

    assign command_output_load = command_load;

    for (genvar lane = 0; lane < 4; lane++) begin : g_command_output_lane
        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (command_output_load),
            .test_enable (scan_en),
            .gated_clk   (command_output_clk[lane])
        );
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_sch_cmd_addr_lane
        always_ff @(posedge command_output_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                sch_cmd_addr[8*lane +: 8] <= '0;
            end else begin
                sch_cmd_addr[8*lane +: 8] <= command_word[6+8*lane +: 8];
            end
        end
    end

    always_ff @(posedge command_output_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            sch_cmd_write <= 1'b0;
            sch_cmd_id <= '0;
        end else begin
            sch_cmd_write <= command_word[30];
            sch_cmd_id <= command_word[5:0];
        end
    end

    // command skid
    logic [1:0] command_skid_load;
    logic [3:0] command_skid_clk [2];

    for (genvar e = 0; e < 2; e++) begin : g_command_skid
        assign command_skid_load[e] = command_skid_push && (command_tail == 1'(e));

        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            localparam int LOW = 8 * lane;
            localparam int WIDTH = (31 - LOW < 8) ? 31 - LOW : 8;

            iecc_clock_gate u_gate (
                .clk         (clk),
                .enable      (command_skid_load[e]),
                .test_enable (scan_en),
                .gated_clk   (command_skid_clk[e][lane])
            );

            always_ff @(posedge command_skid_clk[e][lane] or negedge rst_n) begin
                if (!rst_n) begin
                    command_skid[e][LOW +: WIDTH] <= '0;
                end else begin
                    command_skid[e][LOW +: WIDTH] <= push_word[LOW +: WIDTH];
                end
            end
        end
    end

    // read-return slots, reserved at issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rbuf_free <= '1;
            rbuf_free_count <= 6'd32;
        end else begin
            for (int s = 0; s < 32; s++) begin
                if (issue_taken && !issue_write && (issue_rbuf_slot == 5'(s))) begin
                    rbuf_free[s] <= 1'b0;
                end else if ((return_release && (return_release_slot == 5'(s)))
                          || (merge_release && (merge_release_slot == 5'(s)))) begin
                    rbuf_free[s] <= 1'b1;
                end
            end
            rbuf_free_count <= rbuf_free_count - {5'd0, issue_taken && !issue_write}
                + {5'd0, return_release} + {5'd0, merge_release};
        end
    end

    // slot records
    logic [31:0] slot_load;
    logic [3:0]  slot_clk [32];

    for (genvar s = 0; s < 32; s++) begin : g_slot
        assign slot_load[s] = issue_taken && !issue_write && (issue_rbuf_slot == 5'(s));

        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            iecc_clock_gate u_gate (
                .clk         (clk),
                .enable      (slot_load[s]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk[s][lane])
            );
        end

        for (genvar lane = 0; lane < 3; lane++) begin : g_address_lane
            always_ff @(posedge slot_clk[s][lane] or negedge rst_n) begin
                if (!rst_n) begin
                    slot_address[s][8*lane +: 8] <= '0;
                end else begin
                    slot_address[s][8*lane +: 8] <= issue_address[8*lane +: 8];
                end
            end
        end

        always_ff @(posedge slot_clk[s][3] or negedge rst_n) begin
            if (!rst_n) begin
                slot_id[s] <= '0;
                slot_way[s] <= 1'b0;
                slot_merge[s] <= 1'b0;
            end else begin
                slot_id[s] <= issue_id;
                slot_way[s] <= issue_way;
                slot_merge[s] <= issue_merge;
            end
        end
    end

    assign drain_id = slot_id[drain_slot];

    // write lines in command order
    logic                  queue_writeback [4];
    logic [4:0]            queue_slot [4];
    logic                  queue_way [4];
    logic [4:0]            queue_set [4];
    logic [2:0]            queue_word [4];
    logic [ENTRY_BITS-1:0] queue_entry [4];
    logic [2:0]            queue_count;
    logic [1:0]            queue_head;
    logic [1:0]            queue_tail;
    logic                  queue_push;
    logic                  queue_pop;
    logic [2:0]            cleared;
    logic                  write_accept;

    assign queue_room = queue_count != 3'd4;
    assign write_slots = 3'd4 - queue_count;
    assign queue_push = command_push && push_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            cleared <= 3'd0;
            write_accept <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
            write_accept <= sch_cmd_valid && sch_cmd_ready && sch_cmd_write;
            cleared <= cleared + {2'd0, write_accept} - {2'd0, queue_pop};
        end
    end

    // queue entries
    logic [3:0] queue_load;
    logic [2:0] queue_clk [4];

    for (genvar q = 0; q < 4; q++) begin : g_queue
        assign queue_load[q] = queue_push && (queue_tail == 2'(q));

        for (genvar lane = 0; lane < 3; lane++) begin : g_lane
            iecc_clock_gate u_gate (
                .clk         (clk),
                .enable      (queue_load[q]),
                .test_enable (scan_en),
                .gated_clk   (queue_clk[q][lane])
            );
        end

        always_ff @(posedge queue_clk[q][0] or negedge rst_n) begin
            if (!rst_n) begin
                queue_slot[q] <= '0;
                queue_word[q] <= '0;
            end else begin
                queue_slot[q] <= issue_slot;
                queue_word[q] <= issue_address[2:0];
            end
        end

        always_ff @(posedge queue_clk[q][1] or negedge rst_n) begin
            if (!rst_n) begin
                queue_set[q] <= '0;
                queue_way[q] <= 1'b0;
                queue_writeback[q] <= 1'b0;
            end else begin
                queue_set[q] <= miss_taken ? miss_set : fold(issue_address[23:3]);
                queue_way[q] <= miss_taken ? miss_way : issue_way;
                queue_writeback[q] <= miss_taken;
            end
        end

        always_ff @(posedge queue_clk[q][2] or negedge rst_n) begin
            if (!rst_n) begin
                queue_entry[q] <= '0;
            end else begin
                queue_entry[q] <= issue_entry;
            end
        end
    end

    // a line is read only after its command was accepted
    logic       egress_want;
    logic       egress_go;
    logic [2:0] egress_beat;
    logic       head_writeback;
    logic [1:0] wd_count;
    logic       stage1_valid;
    logic       stage2_valid;
    logic       credit;

    assign head_writeback = queue_writeback[queue_head];
    assign credit = {1'b0, wd_count} + {2'd0, stage1_valid} + {2'd0, stage2_valid} <= 3'd2;
    assign egress_want = (queue_count != 3'd0) && (cleared != 3'd0) && credit
        && ((egress_beat != 3'd7) || head_writeback || hold_free);
    assign egress_go = egress_want && (head_writeback ? writeback_grant : !merge_read);
    assign queue_pop = egress_go && (egress_beat == 3'd7);

    assign writeback_read = egress_want && head_writeback;
    assign writeback_read_way = queue_way[queue_head];
    assign writeback_read_address = {queue_set[queue_head], egress_beat};

    assign wbuf_read = merge_read || (egress_go && !head_writeback);
    assign wbuf_read_address = merge_read ? merge_read_address : {queue_slot[queue_head], egress_beat};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            egress_beat <= 3'd0;
            slot_release <= 1'b0;
            slot_release_slot <= 5'd0;
        end else begin
            if (egress_go) begin
                egress_beat <= egress_beat + 3'd1;
            end
            slot_release <= queue_pop && !head_writeback;
            slot_release_slot <= queue_slot[queue_head];
        end
    end

    // egress stages
    logic                  stage1_writeback;
    logic                  stage1_last;
    logic [2:0]            stage1_beat;
    logic                  stage1_way;
    logic [4:0]            stage1_set;
    logic [2:0]            stage1_word;
    logic [ENTRY_BITS-1:0] stage1_entry;
    logic                  stage2_writeback;
    logic                  stage2_last;
    logic [2:0]            stage2_beat;
    logic                  stage2_way;
    logic [4:0]            stage2_set;
    logic [2:0]            stage2_word;
    logic [ENTRY_BITS-1:0] stage2_entry;
    logic                  wbuf_access;
    logic                  wbuf_capture;
    logic [63:0]           wbuf_capture_data;
    logic [15:0]           wbuf_capture_side;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_writeback <= 1'b0;
            stage1_last <= 1'b0;
            stage1_beat <= 3'd0;
            stage1_way <= 1'b0;
            stage1_set <= 5'd0;
            stage1_word <= 3'd0;
            stage1_entry <= '0;
            stage2_valid <= 1'b0;
            stage2_writeback <= 1'b0;
            stage2_last <= 1'b0;
            stage2_beat <= 3'd0;
            stage2_way <= 1'b0;
            stage2_set <= 5'd0;
            stage2_word <= 3'd0;
            stage2_entry <= '0;
            wbuf_access <= 1'b0;
            wbuf_capture <= 1'b0;
            wbuf_capture_data <= 64'd0;
            wbuf_capture_side <= 16'd0;
        end else begin
            stage1_valid <= egress_go;
            stage1_writeback <= head_writeback;
            stage1_last <= egress_beat == 3'd7;
            stage1_beat <= egress_beat;
            stage1_way <= queue_way[queue_head];
            stage1_set <= queue_set[queue_head];
            stage1_word <= queue_word[queue_head];
            stage1_entry <= queue_entry[queue_head];
            stage2_valid <= stage1_valid;
            stage2_writeback <= stage1_writeback;
            stage2_last <= stage1_last;
            stage2_beat <= stage1_beat;
            stage2_way <= stage1_way;
            stage2_set <= stage1_set;
            stage2_word <= stage1_word;
            stage2_entry <= stage1_entry;
            wbuf_access <= wbuf_read;
            wbuf_capture <= wbuf_access;
            wbuf_capture_data <= wbuf_read_word;
            wbuf_capture_side <= wbuf_read_side;
        end
    end

    // write buffer capture, shared with the merge
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            wbuf_parity[b] = ^wbuf_capture_data[8*b +: 8];
        end
    end

    assign wbuf_data = wbuf_capture_data;
    assign wbuf_strobe = wbuf_capture_side[15:8];

    // encode
    logic        encode_valid;
    logic [7:0]  encoded_check;
    logic        encoder_error;
    logic [7:0]  check_byte;
    logic [63:0] inject_mask;
    logic [63:0] inject_single_mask;
    logic [63:0] egress_data;
    logic [55:0] check_collect;
    logic [6:0]  parity_collect;

    assign encode_valid = stage2_valid && !stage2_writeback;
    assign inject_encoder_done = encode_valid && inject_encoder;

    iecc_encoder u_write_encoder (
        .data          (wbuf_capture_data),
        .data_par      (wbuf_parity),
        .inject_parity (inject_encoder_done),
        .check         (encoded_check),
        .parity_error  (encoder_error)
    );

    // a poisoned beat, stored with an all-zero strobe field, gets a check
    // byte that decodes as uncorrectable
    assign check_byte = encoded_check ^ ((wbuf_capture_side[15:8] == 8'h00) ? 8'h03 : 8'h00);

    // error injection after encoding
    assign inject_single_done = encode_valid && inject_single;
    assign inject_double_done = encode_valid && inject_double;
    assign inject_single_mask = 64'd1 << inject_bit;
    assign inject_mask = ((inject_single_done || inject_double_done) ? inject_single_mask : 64'd0)
        | (inject_double_done ? {inject_single_mask[62:0], inject_single_mask[63]} : 64'd0);
    assign egress_data = stage2_writeback
        ? (stage2_way ? check_word_1 : check_word_0)
        : (wbuf_capture_data ^ inject_mask);

    // check word of the line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_collect <= 7'd0;
            encoder_event <= 1'b0;
            wbuf_event <= 1'b0;
        end else begin
            if (encode_valid && !stage2_last) begin
                parity_collect[stage2_beat] <= ^check_byte;
            end
            encoder_event <= encode_valid && encoder_error;
            wbuf_event <= wbuf_capture && ((wbuf_parity ^ wbuf_capture_side[15:8]) != wbuf_capture_side[7:0]);
        end
    end

    // check bytes of the line
    logic [6:0] check_collect_load;
    logic [6:0] check_collect_clk;

    for (genvar b = 0; b < 7; b++) begin : g_check_collect
        assign check_collect_load[b] = encode_valid && !stage2_last && (stage2_beat == 3'(b));

        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (check_collect_load[b]),
            .test_enable (scan_en),
            .gated_clk   (check_collect_clk[b])
        );

        always_ff @(posedge check_collect_clk[b] or negedge rst_n) begin
            if (!rst_n) begin
                check_collect[8*b +: 8] <= '0;
            end else begin
                check_collect[8*b +: 8] <= check_byte;
            end
        end
    end

    assign hold_write = encode_valid && stage2_last;
    assign hold_word = {check_byte, check_collect};
    assign hold_parity = {^check_byte, parity_collect};
    assign hold_way = stage2_way;
    assign hold_address = {stage2_set, stage2_word};
    assign hold_entry = stage2_entry;

    // write beat skid and output register
    logic [64:0] wd_skid [3];
    logic [1:0]  wd_head;
    logic [1:0]  wd_tail;
    logic        wd_load;
    logic        wd_pop;
    logic        wd_push;

    assign wd_load = sch_wd_ready || !sch_wd_valid;
    assign wd_pop = wd_load && (wd_count != 2'd0);
    assign wd_push = stage2_valid && ((wd_count != 2'd0) || !wd_load);

    logic [64:0] egress_word;
    logic [64:0] wd_word;

    assign egress_word = {stage2_last, egress_data};
    assign wd_word = (wd_count != 2'd0) ? wd_skid[wd_head] : egress_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sch_wd_valid <= 1'b0;
            sch_wd_last <= 1'b0;
            wd_count <= 2'd0;
            wd_head <= 2'd0;
            wd_tail <= 2'd0;
        end else begin
            if (wd_load) begin
                sch_wd_valid <= (wd_count != 2'd0) || stage2_valid;
                sch_wd_last <= wd_word[64];
            end
            if (wd_push) begin
                wd_tail <= (wd_tail == 2'd2) ? 2'd0 : wd_tail + 2'd1;
            end
            if (wd_pop) begin
                wd_head <= (wd_head == 2'd2) ? 2'd0 : wd_head + 2'd1;
            end
            wd_count <= wd_count + {1'b0, wd_push} - {1'b0, wd_pop};
        end
    end

    // write beat output register and skid
    logic sch_wd_data_load;
    logic [7:0] sch_wd_data_clk;

    assign sch_wd_data_load = wd_load;

    for (genvar lane = 0; lane < 8; lane++) begin : g_sch_wd_data_lane
        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (sch_wd_data_load),
            .test_enable (scan_en),
            .gated_clk   (sch_wd_data_clk[lane])
        );

        always_ff @(posedge sch_wd_data_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                sch_wd_data[8*lane +: 8] <= '0;
            end else begin
                sch_wd_data[8*lane +: 8] <= wd_word[8*lane +: 8];
            end
        end
    end

    logic [2:0] wd_skid_load;
    logic [8:0] wd_skid_clk [3];

    for (genvar e = 0; e < 3; e++) begin : g_wd_skid
        assign wd_skid_load[e] = wd_push && (wd_tail == 2'(e));

        for (genvar lane = 0; lane < 9; lane++) begin : g_lane
            localparam int LOW = 8 * lane;
            localparam int WIDTH = (65 - LOW < 8) ? 65 - LOW : 8;

            iecc_clock_gate u_gate (
                .clk         (clk),
                .enable      (wd_skid_load[e]),
                .test_enable (scan_en),
                .gated_clk   (wd_skid_clk[e][lane])
            );

            always_ff @(posedge wd_skid_clk[e][lane] or negedge rst_n) begin
                if (!rst_n) begin
                    wd_skid[e][LOW +: WIDTH] <= '0;
                end else begin
                    wd_skid[e][LOW +: WIDTH] <= egress_word[LOW +: WIDTH];
                end
            end
        end
    end

    // read beat capture; beats are dropped while the core is in reset
    logic        in_valid;
    logic [5:0]  in_id;
    logic        in_last;
    logic [63:0] in_data;
    logic [2:0]  in_beat;
    logic [7:0]  in_parity;
    logic [23:0] in_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_id <= 6'd0;
            in_last <= 1'b0;
            in_data <= 64'd0;
            in_beat <= 3'd0;
        end else begin
            in_valid <= sch_rd_valid;
            in_id <= sch_rd_id;
            in_last <= sch_rd_last;
            in_data <= sch_rd_data;
            if (in_valid) begin
                in_beat <= in_last ? 3'd0 : in_beat + 3'd1;
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            in_parity[b] = ^in_data[8*b +: 8];
        end
    end

    assign in_address = slot_address[in_id[4:0]];

    // steering by id
    logic        steer_valid;
    logic        steer_fill;
    logic        steer_first;
    logic        steer_last;
    logic [2:0]  steer_beat;
    logic [4:0]  steer_slot;
    logic        steer_merge;
    logic        steer_way;
    logic [4:0]  steer_set;
    logic [23:0] steer_address;
    logic [5:0]  steer_id;
    logic [63:0] steer_data;
    logic [7:0]  steer_parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_valid <= 1'b0;
            steer_fill <= 1'b0;
            steer_first <= 1'b0;
            steer_last <= 1'b0;
            steer_beat <= 3'd0;
            steer_slot <= 5'd0;
            steer_merge <= 1'b0;
            steer_way <= 1'b0;
            steer_set <= 5'd0;
            steer_address <= 24'd0;
            steer_id <= 6'd0;
            steer_data <= 64'd0;
            steer_parity <= 8'd0;
        end else begin
            steer_valid <= in_valid;
            steer_fill <= in_id[5];
            steer_first <= in_beat == 3'd0;
            steer_last <= in_last;
            steer_beat <= in_beat;
            steer_slot <= in_id[4:0];
            steer_merge <= slot_merge[in_id[4:0]];
            steer_way <= slot_way[in_id[4:0]];
            steer_set <= fold(in_address[23:3]);
            steer_address <= in_address;
            steer_id <= slot_id[in_id[4:0]];
            steer_data <= in_data;
            steer_parity <= in_parity;
        end
    end

    assign check_read = steer_valid && !steer_fill && steer_first;
    assign check_read_way = steer_way;
    assign check_read_address = {steer_set, steer_address[2:0]};
    assign read_unpin = check_read && !steer_merge;
    assign read_unpin_slot = steer_slot;
    assign fill_write = steer_valid && steer_fill;
    assign fill_beat = steer_beat;
    assign fill_last = steer_last;
    assign fill_data = steer_data;
    assign fill_parity = steer_parity;

    // bank access and partial syndrome
    logic        access_valid;
    logic        access_first;
    logic        access_last;
    logic [2:0]  access_beat;
    logic [4:0]  access_slot;
    logic        access_merge;
    logic        access_way;
    logic [23:0] access_address;
    logic [5:0]  access_id;
    logic [63:0] access_data;
    logic [7:0]  access_parity;
    logic [7:0]  access_partial;
    logic        access_partial_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_first <= 1'b0;
            access_last <= 1'b0;
            access_beat <= 3'd0;
            access_slot <= 5'd0;
            access_merge <= 1'b0;
            access_way <= 1'b0;
            access_address <= 24'd0;
            access_id <= 6'd0;
            access_data <= 64'd0;
            access_parity <= 8'd0;
        end else begin
            access_valid <= steer_valid && !steer_fill;
            access_first <= steer_first;
            access_last <= steer_last;
            access_beat <= steer_beat;
            access_slot <= steer_slot;
            access_merge <= steer_merge;
            access_way <= steer_way;
            access_address <= steer_address;
            access_id <= steer_id;
            access_data <= steer_data;
            access_parity <= steer_parity;
        end
    end

    iecc_encoder u_read_encoder (
        .data          (access_data),
        .data_par      (access_parity),
        .inject_parity (1'b0),
        .check         (access_partial),
        .parity_error  (access_partial_error)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
            beat_index <= 3'd0;
            beat_slot <= 5'd0;
            beat_merge <= 1'b0;
            beat_way <= 1'b0;
            beat_address <= 24'd0;
            beat_id <= 6'd0;
            beat_data <= 64'd0;
            beat_parity <= 8'd0;
            beat_partial <= 8'd0;
            beat_partial_error <= 1'b0;
        end else begin
            beat_valid <= access_valid;
            beat_first <= access_first;
            beat_last <= access_last;
            beat_index <= access_beat;
            beat_slot <= access_slot;
            beat_merge <= access_merge;
            beat_way <= access_way;
            beat_address <= access_address;
            beat_id <= access_id;
            beat_data <= access_data;
            beat_parity <= access_parity;
            beat_partial <= access_partial;
            beat_partial_error <= access_valid && access_partial_error;
        end
    end

endmodule
