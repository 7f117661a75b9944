module iecc_request_table #(
    parameter int REQ_ENTRIES = 32,
    localparam int ENTRY_BITS = $clog2(REQ_ENTRIES)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  arb_rc_valid,
    output logic                  arb_rc_ready,
    input  logic [23:0]           arb_rc_addr,
    input  logic [5:0]            arb_rc_id,

    input  logic                  command_accept,
    input  logic [1:0]            command_backlog,
    input  logic                  command_wanted,
    input  logic [23:0]           command_address,
    input  logic [4:0]            command_slot,
    output logic                  command_take,
    output logic                  command_space,

    input  logic                  line_done,
    input  logic [4:0]            line_done_slot,
    input  logic                  line_done_full,

    output logic                  issue_valid,
    output logic                  issue_write,
    output logic                  issue_merge,
    output logic [23:0]           issue_address,
    output logic [4:0]            issue_slot,
    output logic [5:0]            issue_id,
    output logic                  issue_way,
    output logic [ENTRY_BITS-1:0] issue_entry,
    input  logic                  issue_taken,
    input  logic [4:0]            issue_rbuf_slot,
    input  logic [5:0]            read_slots,
    input  logic [2:0]            write_slots,

    input  logic                  read_unpin,
    input  logic [4:0]            read_unpin_slot,
    input  logic                  return_release,
    input  logic [4:0]            return_release_slot,
    input  logic                  return_release_next,
    input  logic                  old_line,
    input  logic [4:0]            old_line_slot,

    output logic                  merge_start,
    output logic [1:0]            merge_last,
    output logic [19:0]           merge_slots,
    output logic [4:0]            merge_old_slot,
    output logic [23:0]           merge_address,
    input  logic                  merge_busy,
    input  logic                  merge_done,

    input  logic                  check_written,
    input  logic [ENTRY_BITS-1:0] check_written_entry,

    output logic                  lookup_valid,
    output logic [15:0]           lookup_tag,
    output logic [4:0]            lookup_set,
    output logic                  lookup_set_miss,
    output logic                  lookup_urgent,
    input  logic                  lookup_hit,
    input  logic                  lookup_way,
    input  logic                  lookup_missing,
    input  logic                  lookup_filling,
    output logic                  miss_request,
    output logic [20:0]           miss_request_line,
    input  logic                  victim_taken,
    input  logic                  fill_done,
    input  logic                  fill_done_way,
    input  logic [20:0]           engine_line,
    input  logic [4:0]            miss_set,
    output logic                  pinned_way_0,
    output logic                  pinned_way_1
);

    localparam int N = REQ_ENTRIES;

    typedef enum logic [3:0] {
        READ_WAIT,
        READ_ISSUED,
        READ_DONE,
        WRITE_INCOMPLETE,
        WRITE_PARTIAL,
        WRITE_OLD,
        WRITE_LANDED,
        WRITE_MERGE,
        WRITE_FULL,
        WRITE_ISSUED
    } phase_t;

    function automatic logic [4:0] fold(logic [20:0] check_line);
        return check_line[4:0] ^ check_line[9:5] ^ check_line[14:10] ^ check_line[19:15] ^ {4'd0, check_line[20]};
    endfunction

    // two-stage population count
    function automatic logic [31:0] count_eights(logic [63:0] bits);
        logic [31:0] counts;
        for (int i = 0; i < 8; i++) begin
            counts[4*i +: 4] = 4'(bits[8*i]) + 4'(bits[8*i+1]) + 4'(bits[8*i+2]) + 4'(bits[8*i+3])
                + 4'(bits[8*i+4]) + 4'(bits[8*i+5]) + 4'(bits[8*i+6]) + 4'(bits[8*i+7]);
        end
        return counts;
    endfunction

    function automatic logic [6:0] sum_eights(logic [31:0] counts);
        logic [5:0] pair [4];
        for (int i = 0; i < 4; i++) begin
            pair[i] = {2'd0, counts[8*i +: 4]} + {2'd0, counts[8*i+4 +: 4]};
        end
        return ({1'b0, pair[0]} + {1'b0, pair[1]}) + ({1'b0, pair[2]} + {1'b0, pair[3]});
    endfunction

    // lowest set bit, as a tree
    function automatic logic [6:0] first_set(logic [63:0] bits);
        logic       found_1 [32];
        logic [0:0] index_1 [32];
        logic       found_2 [16];
        logic [1:0] index_2 [16];
        logic       found_3 [8];
        logic [2:0] index_3 [8];
        logic       found_4 [4];
        logic [3:0] index_4 [4];
        logic       found_5 [2];
        logic [4:0] index_5 [2];
        for (int i = 0; i < 32; i++) begin
            found_1[i] = bits[2*i] || bits[2*i+1];
            index_1[i] = !bits[2*i];
        end
        for (int i = 0; i < 16; i++) begin
            found_2[i] = found_1[2*i] || found_1[2*i+1];
            index_2[i] = found_1[2*i] ? {1'b0, index_1[2*i]} : {1'b1, index_1[2*i+1]};
        end
        for (int i = 0; i < 8; i++) begin
            found_3[i] = found_2[2*i] || found_2[2*i+1];
            index_3[i] = found_2[2*i] ? {1'b0, index_2[2*i]} : {1'b1, index_2[2*i+1]};
        end
        for (int i = 0; i < 4; i++) begin
            found_4[i] = found_3[2*i] || found_3[2*i+1];
            index_4[i] = found_3[2*i] ? {1'b0, index_3[2*i]} : {1'b1, index_3[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            found_5[i] = found_4[2*i] || found_4[2*i+1];
            index_5[i] = found_4[2*i] ? {1'b0, index_4[2*i]} : {1'b1, index_4[2*i+1]};
        end
        return {found_5[0] || found_5[1], found_5[0] ? {1'b0, index_5[0]} : {1'b1, index_5[1]}};
    endfunction

    // entries
    logic                  valid [N];
    phase_t                phase [N];
    logic [23:0]           line [N];
    logic [4:0]            set [N];
    logic [5:0]            key [N];
    logic [4:0]            rbuf_slot [N];
    logic                  pinned_stored [N];
    logic                  way_stored [N];
    logic                  missing_stored [N];
    logic                  filling_stored [N];
    logic                  pinned [N];
    logic                  way [N];
    logic                  missing [N];
    logic                  filling [N];
    logic                  write_tail [N];
    logic                  has_prev [N];
    logic [ENTRY_BITS-1:0] prev [N];
    logic                  has_next [N];
    logic [ENTRY_BITS-1:0] next [N];
    logic [ENTRY_BITS:0]   reads [N];

    // a lookup result is written a cycle late and read through until then
    logic                  result_valid;
    logic [ENTRY_BITS-1:0] result_entry;
    logic                  result_hit;
    logic                  result_way;
    logic                  result_missing;
    logic                  result_filling;
    logic [N-1:0]          result_pin;
    logic [N-1:0]          result_miss;

    always_comb begin
        for (int j = 0; j < N; j++) begin
            result_pin[j] = result_valid && (result_entry == ENTRY_BITS'(j)) && result_hit;
            result_miss[j] = result_valid && (result_entry == ENTRY_BITS'(j)) && !result_hit && result_missing;
            pinned[j] = result_pin[j] || pinned_stored[j];
            way[j] = result_pin[j] ? result_way : way_stored[j];
            missing[j] = result_miss[j] || missing_stored[j];
            filling[j] = result_miss[j] ? result_filling : filling_stored[j];
        end
    end

    logic [N-1:0] is_write;
    logic [N-1:0] unissued_write;
    logic [N-1:0] pending_read;
    logic [N-1:0] needs_pin;
    logic [N-1:0] checked;
    logic [N-1:0] returned;
    logic [N-1:0] written;

    always_comb begin
        for (int j = 0; j < N; j++) begin
            is_write[j] = phase[j] >= WRITE_INCOMPLETE;
            unissued_write[j] = valid[j] && is_write[j] && (phase[j] != WRITE_ISSUED);
            pending_read[j] = valid[j] && ((phase[j] == READ_WAIT) || (phase[j] == READ_ISSUED));
            needs_pin[j] = valid[j] && !pinned[j] && (phase[j] != READ_DONE);
            checked[j] = read_unpin && valid[j] && (phase[j] == READ_ISSUED) && (rbuf_slot[j] == read_unpin_slot);
            returned[j] = return_release && valid[j] && (phase[j] == READ_DONE) && (rbuf_slot[j] == return_release_slot);
            written[j] = check_written && (check_written_entry == ENTRY_BITS'(j));
        end
    end

    // read command skid
    logic        allocate_valid;
    logic [29:0] read_skid [2];
    logic [1:0]  read_count;
    logic        read_head;
    logic        read_tail;
    logic        read_push;
    logic        read_pop;
    logic [1:0]  read_after;

    // acceptance order, write first
    logic        order_kind [4];
    logic [1:0]  order_head;
    logic [1:0]  order_tail;
    logic [2:0]  order_count;

    logic [ENTRY_BITS:0]          free_count;
    logic signed [ENTRY_BITS+2:0] space;
    logic                         turn;
    logic                         turn_next;
    logic [ENTRY_BITS:0]          read_entries;
    logic [ENTRY_BITS:0]          write_entries;
    logic                         read_wanted;
    logic                         read_share;
    logic                         write_share;
    logic                         broadcast;
    logic                         take;
    logic                         take_write;
    logic                         allocate;
    logic                         allocate_write;
    logic [23:0]                  allocate_line;
    logic [5:0]                   allocate_key;
    logic [ENTRY_BITS-1:0]        new_entry;
    logic                         free_found;

    // the cache events use the line compare, so allocation waits for them
    assign broadcast = fill_done || victim_taken;
    assign read_push = arb_rc_valid && arb_rc_ready;
    // the oldest command is taken into an allocation register, and written
    // into a free entry from there in the next cycle
    assign allocate = allocate_valid && free_found && !broadcast;
    assign take = (order_count != 3'd0) && (!allocate_valid || allocate);
    assign take_write = order_kind[order_head];
    assign command_take = take && take_write;
    assign read_pop = take && !take_write;
    assign read_after = read_count - {1'b0, read_pop} + {1'b0, arb_rc_ready};

    // a command is accepted only when a free entry is left for it
    assign space = $signed({2'd0, free_count}) - $signed({{ENTRY_BITS+1{1'b0}}, command_backlog})
        - $signed({{ENTRY_BITS+1{1'b0}}, read_count}) - $signed({{ENTRY_BITS+2{1'b0}}, arb_rc_ready})
        - $signed({{ENTRY_BITS+2{1'b0}}, allocate_valid});

    // While both ports have commands, each kind keeps a reserve of a
    // quarter of the table: a kind may take an entry only while the entries
    // it holds, and the larger of the other kind's entries and that
    // reserve, leave one free.
    localparam int RESERVE = N / 4;
    logic [ENTRY_BITS+1:0] read_held;
    logic [ENTRY_BITS+1:0] write_held;
    logic [ENTRY_BITS+1:0] read_claim;
    logic [ENTRY_BITS+1:0] write_claim;

    assign read_held = {1'b0, read_entries} + {{ENTRY_BITS{1'b0}}, read_count} + {{ENTRY_BITS+1{1'b0}}, arb_rc_ready};
    assign write_held = {1'b0, write_entries} + {{ENTRY_BITS{1'b0}}, command_backlog};
    assign read_claim = (read_held > (ENTRY_BITS+2)'(RESERVE)) ? read_held : (ENTRY_BITS+2)'(RESERVE);
    assign write_claim = (write_held > (ENTRY_BITS+2)'(RESERVE)) ? write_held : (ENTRY_BITS+2)'(RESERVE);
    assign read_share = !command_wanted || ((read_held + write_claim) < (ENTRY_BITS+2)'(N));
    assign write_share = !read_wanted || ((write_held + read_claim) < (ENTRY_BITS+2)'(N));
    // The last free entry goes to the kind that has a command waiting, and
    // alternates only while both have, or neither.
    logic write_last;
    logic read_last;

    assign write_last = (command_wanted == read_wanted) ? turn : command_wanted;
    assign read_last = (command_wanted == read_wanted) ? !turn : read_wanted;

    // While reads wait, only a few write commands may be ahead of their
    // beats. Writes offered long before their beats would otherwise hold the
    // entries that reads need for the round trip.
    localparam int WRITE_AHEAD = 3;
    logic [5:0] beats_awaited;
    logic       write_ahead;

    assign write_ahead = !read_wanted || ((beats_awaited + {4'd0, command_backlog}) < 6'(WRITE_AHEAD));

    // The last free entry passes to the other kind only once it is given
    // out. Entries free at the period of the lines, so a turn that flipped
    // every cycle would give it to the same kind each time.
    logic read_award;
    logic write_award;

    assign read_award = (read_after <= 2'd1) && read_share;
    assign write_award = write_share && write_ahead;
    assign turn_next = ((space == 1) && (command_wanted == read_wanted) && (turn ? write_award : read_award)) ? !turn : turn;

    assign command_space = write_share && write_ahead && ((space >= 2) || ((space == 1) && write_last));

    // the free entry is chosen a cycle ahead, leaving out the one taken now
    logic [63:0] free_bits;
    logic [6:0]  free_first;

    always_comb begin
        free_bits = '0;
        for (int j = 0; j < N; j++) begin
            free_bits[j] = !valid[j] && !(allocate && (new_entry == ENTRY_BITS'(j)));
        end
        free_first = first_set(free_bits);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_found <= 1'b0;
            new_entry <= '0;
        end else begin
            free_found <= free_first[6];
            new_entry <= free_first[ENTRY_BITS-1:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count <= 2'd0;
            read_head <= 1'b0;
            read_tail <= 1'b0;
            arb_rc_ready <= 1'b0;
            for (int k = 0; k < 4; k++) begin
                order_kind[k] <= 1'b0;
            end
            order_head <= 2'd0;
            order_tail <= 2'd0;
            order_count <= 3'd0;
            allocate_valid <= 1'b0;
            free_count <= (ENTRY_BITS+1)'(N);
            turn <= 1'b0;
            beats_awaited <= 6'd0;
            read_entries <= '0;
            write_entries <= '0;
            read_wanted <= 1'b0;
        end else begin
            if (read_push) begin
                read_tail <= !read_tail;
            end
            if (read_pop) begin
                read_head <= !read_head;
            end
            read_count <= read_count + {1'b0, read_push} - {1'b0, read_pop};
            arb_rc_ready <= (read_after <= 2'd1) && read_share && ((space >= 2) || ((space == 1) && read_last));
            turn <= turn_next;
            beats_awaited <= beats_awaited + {5'd0, command_take} - {5'd0, line_done};
            read_wanted <= arb_rc_valid;

            if (command_accept && read_push) begin
                order_kind[order_tail] <= 1'b1;
                order_kind[order_tail + 2'd1] <= 1'b0;
                order_tail <= order_tail + 2'd2;
            end else if (command_accept || read_push) begin
                order_kind[order_tail] <= command_accept;
                order_tail <= order_tail + 2'd1;
            end
            if (take) begin
                order_head <= order_head + 2'd1;
            end
            if (take) begin
                allocate_valid <= 1'b1;
            end else if (allocate) begin
                allocate_valid <= 1'b0;
            end
            order_count <= order_count + {2'd0, command_accept} + {2'd0, read_push} - {2'd0, take};
            free_count <= free_count - {{ENTRY_BITS{1'b0}}, allocate} + {{ENTRY_BITS{1'b0}}, return_release}
                + {{ENTRY_BITS{1'b0}}, check_written};
            read_entries <= read_entries + {{ENTRY_BITS{1'b0}}, read_pop} - {{ENTRY_BITS{1'b0}}, return_release};
            write_entries <= write_entries + {{ENTRY_BITS{1'b0}}, command_take} - {{ENTRY_BITS{1'b0}}, check_written};
        end
    end

    logic [29:0] read_word;
    logic [23:0] allocate_line_next;

    assign read_word = {arb_rc_addr, arb_rc_id};
    assign allocate_line_next = take_write ? command_address : read_skid[read_head][29:6];

    // read skid
    logic [1:0] read_skid_load;
    logic [3:0] read_skid_clk [2];

    for (genvar e = 0; e < 2; e++) begin : g_read_skid
        assign read_skid_load[e] = read_push && (read_tail == 1'(e));

        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            localparam int LOW = 8 * lane;
            localparam int WIDTH = (30 - LOW < 8) ? 30 - LOW : 8;

            iecc_clock_gate u_gate (
                .clk         (clk),
                .enable      (read_skid_load[e]),
                .test_enable (scan_en),
                .gated_clk   (read_skid_clk[e][lane])
            );

            always_ff @(posedge read_skid_clk[e][lane] or negedge rst_n) begin
                if (!rst_n) begin
                    read_skid[e][LOW +: WIDTH] <= '0;
                end else begin
                    read_skid[e][LOW +: WIDTH] <= read_word[LOW +: WIDTH];
                end
            end
        end
    end

    // allocation register
    logic       allocate_load;
    logic [3:0] allocate_clk;

    assign allocate_load = take;

    for (genvar lane = 0; lane < 4; lane++) begin : g_allocate_lane
        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (allocate_load),
            .test_enable (scan_en),
            .gated_clk   (allocate_clk[lane])
        );
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_allocate_line_lane
        always_ff @(posedge allocate_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                allocate_line[8*lane +: 8] <= '0;
            end else begin
                allocate_line[8*lane +: 8] <= allocate_line_next[8*lane +: 8];
            end
        end
    end

    always_ff @(posedge allocate_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            allocate_write <= 1'b0;
            allocate_key <= '0;
        end else begin
            allocate_write <= take_write;
            allocate_key <= take_write ? {1'b0, command_slot} : read_skid[read_head][5:0];
        end
    end

    // issue offer
    logic                  offer_valid;
    logic [ENTRY_BITS-1:0] offer_entry;
    logic                  pick_valid;
    logic [ENTRY_BITS-1:0] pick_entry;
    logic                  taken_write;

    assign taken_write = issue_taken && (phase[offer_entry] == WRITE_FULL);

    // shared line compare
    logic [23:0]           compare_line;
    logic [N-1:0]          same_check_line;
    logic [N-1:0]          same_line;
    logic [N-1:0]          tail_match;
    logic [N-1:0]          release_pin;
    logic [N-1:0]          mark_filling;
    logic                  has_prev_new;
    logic [ENTRY_BITS-1:0] prev_new;

    assign compare_line = broadcast ? {engine_line, 3'd0} : allocate_line;

    always_comb begin
        for (int j = 0; j < N; j++) begin
            same_check_line[j] = valid[j] && (line[j][23:3] == compare_line[23:3]);
            same_line[j] = same_check_line[j] && (line[j][2:0] == compare_line[2:0]);
            tail_match[j] = same_line[j] && write_tail[j];
            release_pin[j] = fill_done && same_check_line[j] && needs_pin[j];
            mark_filling[j] = victim_taken && same_check_line[j] && needs_pin[j];
        end
    end

    // one write tail a line at most
    always_comb begin
        has_prev_new = 1'b0;
        prev_new = '0;
        for (int j = 0; j < N; j++) begin
            if (tail_match[j] && unissued_write[j] && !(taken_write && (offer_entry == ENTRY_BITS'(j)))) begin
                has_prev_new = 1'b1;
                prev_new = prev_new | ENTRY_BITS'(j);
            end
        end
    end

    // reads that the new write must wait for are marked a cycle after its
    // allocation and counted over the two cycles after that
    logic                  group_valid;
    logic [ENTRY_BITS-1:0] group_entry;
    logic [N-1:0]          group;
    logic [N-1:0]          group_now;
    logic [N-1:0]          claimed;
    logic                  count_valid;
    logic [ENTRY_BITS-1:0] count_entry;
    logic [31:0]           count_eight;
    logic                  sum_valid;
    logic [ENTRY_BITS-1:0] sum_entry;
    logic [31:0]           sum_eight;

    always_comb begin
        for (int j = 0; j < N; j++) begin
            claimed[j] = has_next[j] || (group_valid && group[j]);
            group_now[j] = group_valid && group[j] && pending_read[j] && !checked[j];
        end
    end

    // read-to-write wait counts
    logic                  decrement_valid;
    logic [ENTRY_BITS-1:0] decrement_entry;
    logic                  checked_has_next;
    logic [ENTRY_BITS-1:0] checked_next;

    always_comb begin
        checked_has_next = 1'b0;
        checked_next = '0;
        for (int j = 0; j < N; j++) begin
            if (checked[j] && has_next[j]) begin
                checked_has_next = 1'b1;
                checked_next = checked_next | next[j];
            end
        end
    end

    // lookups
    logic [ENTRY_BITS-1:0] lookup_entry;
    logic                  retry_valid;
    logic [ENTRY_BITS-1:0] retry_entry;
    logic [N-1:0]          blocked;
    logic [N-1:0]          waiting;
    logic [ENTRY_BITS-1:0] retry_pointer;
    logic                  retry_found;
    logic [ENTRY_BITS-1:0] retry_choice;
    logic                  retry_urgent;
    logic                  retry_to_lookup;
    logic [4:0]            next_lookup_set;
    logic                  next_set_miss;

    // merge chain
    typedef enum logic [1:0] {
        CHAIN_IDLE,
        CHAIN_BUILD,
        CHAIN_START
    } chain_t;

    chain_t                chain_state;
    logic [ENTRY_BITS-1:0] chain_entry;
    logic                  landed_found;
    logic [ENTRY_BITS-1:0] landed_choice;
    logic                  successor_found;
    logic [ENTRY_BITS-1:0] successor;
    logic                  successor_held;
    logic [ENTRY_BITS-1:0] successor_entry;
    logic                  chain_settle;
    logic                  chain_add;
    logic                  chain_begin;

    assign chain_begin = (chain_state == CHAIN_IDLE) && !merge_busy && !merge_start && landed_found;
    assign chain_add = (chain_state == CHAIN_BUILD) && !chain_settle && successor_held;

    // entry updates
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < N; j++) begin
                valid[j] <= 1'b0;
                phase[j] <= READ_WAIT;
                rbuf_slot[j] <= 5'd0;
                pinned_stored[j] <= 1'b0;
                way_stored[j] <= 1'b0;
                missing_stored[j] <= 1'b0;
                filling_stored[j] <= 1'b0;
                write_tail[j] <= 1'b0;
                has_prev[j] <= 1'b0;
                prev[j] <= '0;
                has_next[j] <= 1'b0;
                next[j] <= '0;
                reads[j] <= '0;
            end
            group_valid <= 1'b0;
            group_entry <= '0;
            group <= '0;
            result_valid <= 1'b0;
            result_entry <= '0;
            result_hit <= 1'b0;
            result_way <= 1'b0;
            result_missing <= 1'b0;
            result_filling <= 1'b0;
            decrement_valid <= 1'b0;
            decrement_entry <= '0;
            count_valid <= 1'b0;
            count_entry <= '0;
            count_eight <= '0;
            sum_valid <= 1'b0;
            sum_entry <= '0;
            sum_eight <= '0;
        end else begin
            count_valid <= group_valid;
            count_entry <= group_entry;
            count_eight <= count_eights(64'(group_now));
            sum_valid <= count_valid;
            sum_entry <= count_entry;
            sum_eight <= count_eight;
            group_valid <= allocate && allocate_write;
            group_entry <= new_entry;
            decrement_valid <= checked_has_next;
            decrement_entry <= checked_next;
            for (int j = 0; j < N; j++) begin
                group[j] <= same_line[j] && pending_read[j] && !claimed[j] && !checked[j];
            end

            // pins: the fill release wins over a lookup result
            result_valid <= lookup_valid && needs_pin[lookup_entry]
                && !release_pin[lookup_entry] && !mark_filling[lookup_entry];
            result_entry <= lookup_entry;
            result_hit <= lookup_hit;
            result_way <= lookup_way;
            result_missing <= lookup_missing;
            result_filling <= lookup_filling;

            for (int j = 0; j < N; j++) begin
                // allocation
                if (allocate && (new_entry == ENTRY_BITS'(j))) begin
                    valid[j] <= 1'b1;
                    phase[j] <= allocate_write ? WRITE_INCOMPLETE : READ_WAIT;
                    pinned_stored[j] <= 1'b0;
                    missing_stored[j] <= 1'b0;
                    filling_stored[j] <= 1'b0;
                    write_tail[j] <= allocate_write;
                    has_prev[j] <= has_prev_new;
                    prev[j] <= prev_new;
                    has_next[j] <= 1'b0;
                    reads[j] <= '0;
                end else begin
                    pinned_stored[j] <= pinned[j];
                    way_stored[j] <= way[j];
                    missing_stored[j] <= missing[j];
                    filling_stored[j] <= filling[j];

                    if (allocate && allocate_write && tail_match[j]) begin
                        write_tail[j] <= 1'b0;
                    end

                    // a read unpins at its check word and retires once returned
                    if (checked[j]) begin
                        phase[j] <= READ_DONE;
                        pinned_stored[j] <= 1'b0;
                    end
                    if (returned[j] || written[j]) begin
                        valid[j] <= 1'b0;
                        pinned_stored[j] <= 1'b0;
                        write_tail[j] <= 1'b0;
                    end

                    if (release_pin[j]) begin
                        pinned_stored[j] <= 1'b1;
                        way_stored[j] <= fill_done_way;
                        missing_stored[j] <= 1'b0;
                        filling_stored[j] <= 1'b0;
                    end else if (mark_filling[j]) begin
                        missing_stored[j] <= 1'b1;
                        filling_stored[j] <= 1'b1;
                    end

                    // write beats complete
                    if (line_done && (phase[j] == WRITE_INCOMPLETE) && valid[j] && (key[j][4:0] == line_done_slot)) begin
                        phase[j] <= line_done_full ? WRITE_FULL : WRITE_PARTIAL;
                    end

                    // issue
                    if (issue_taken && (offer_entry == ENTRY_BITS'(j))) begin
                        case (phase[j])
                            READ_WAIT: begin
                                phase[j] <= READ_ISSUED;
                                rbuf_slot[j] <= issue_rbuf_slot;
                            end
                            WRITE_PARTIAL: begin
                                phase[j] <= WRITE_OLD;
                                rbuf_slot[j] <= issue_rbuf_slot;
                            end
                            default: begin
                                phase[j] <= WRITE_ISSUED;
                            end
                        endcase
                    end
                    if (taken_write && has_prev[j] && (prev[j] == offer_entry)) begin
                        has_prev[j] <= 1'b0;
                    end

                    // old line landed, merge chain
                    if (old_line && (phase[j] == WRITE_OLD) && valid[j] && (rbuf_slot[j] == old_line_slot)) begin
                        phase[j] <= WRITE_LANDED;
                    end
                    if (chain_begin && (landed_choice == ENTRY_BITS'(j))) begin
                        phase[j] <= WRITE_MERGE;
                    end
                    if (chain_add && (successor_entry == ENTRY_BITS'(j))) begin
                        phase[j] <= WRITE_MERGE;
                    end
                    if (merge_done && (phase[j] == WRITE_MERGE)) begin
                        phase[j] <= WRITE_FULL;
                    end

                    // reads that a write waits for
                    if (group_valid && group_now[j]) begin
                        has_next[j] <= 1'b1;
                        next[j] <= group_entry;
                    end
                    // a read of the count may finish its check word in the cycle the count lands
                    if (sum_valid && (sum_entry == ENTRY_BITS'(j))) begin
                        reads[j] <= (ENTRY_BITS+1)'(sum_eights(sum_eight))
                            - {{ENTRY_BITS{1'b0}}, decrement_valid && (decrement_entry == ENTRY_BITS'(j))};
                    end else if (decrement_valid && (decrement_entry == ENTRY_BITS'(j))) begin
                        reads[j] <= reads[j] - 1'b1;
                    end
                end
            end
        end
    end

    // entry line, set and key
    logic [N-1:0] entry_load;
    logic [4:0]   entry_clk [N];

    for (genvar j = 0; j < N; j++) begin : g_entry
        assign entry_load[j] = allocate && (new_entry == ENTRY_BITS'(j));

        for (genvar lane = 0; lane < 5; lane++) begin : g_lane
            iecc_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_load[j]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[j][lane])
            );
        end

        for (genvar lane = 0; lane < 3; lane++) begin : g_line_lane
            always_ff @(posedge entry_clk[j][lane] or negedge rst_n) begin
                if (!rst_n) begin
                    line[j][8*lane +: 8] <= '0;
                end else begin
                    line[j][8*lane +: 8] <= allocate_line[8*lane +: 8];
                end
            end
        end

        always_ff @(posedge entry_clk[j][3] or negedge rst_n) begin
            if (!rst_n) begin
                set[j] <= '0;
            end else begin
                set[j] <= fold(allocate_line[23:3]);
            end
        end

        always_ff @(posedge entry_clk[j][4] or negedge rst_n) begin
            if (!rst_n) begin
                key[j] <= '0;
            end else begin
                key[j] <= allocate_key;
            end
        end
    end

    // An entry is picked only while a read-return slot or an egress queue
    // place is left for it beside the commands already picked and offered.
    // An offer that waited for one would hold back the other kind.
    logic       pick_write;
    logic [2:0] read_room_beside;
    logic [2:0] write_room_beside;
    logic       read_room;
    logic       write_room;

    assign pick_write = phase[pick_entry] == WRITE_FULL;

    // Room is worked out beside none, one or two staged commands, and the
    // kind of the pick, which comes late, chooses among them. The read
    // return's next release also comes late and joins last.
    always_comb begin
        for (int staged = 0; staged < 3; staged++) begin
            read_room_beside[staged] = (read_slots > 6'(staged))
                || (return_release_next && (read_slots == 6'(staged)));
            write_room_beside[staged] = write_slots > 3'(staged);
        end
    end

    assign read_room = (pick_valid && !pick_write)
        ? read_room_beside[{1'b0, offer_valid && !issue_write} + 2'd1]
        : read_room_beside[{1'b0, offer_valid && !issue_write}];
    assign write_room = (pick_valid && pick_write)
        ? write_room_beside[{1'b0, offer_valid && issue_write} + 2'd1]
        : write_room_beside[{1'b0, offer_valid && issue_write}];

    // round-robin issue
    logic [N-1:0]          issue_ready;
    logic [ENTRY_BITS-1:0] issue_pointer;
    logic                  issue_found;
    logic [ENTRY_BITS-1:0] issue_choice;

    always_comb begin
        for (int j = 0; j < N; j++) begin
            issue_ready[j] = valid[j] && pinned[j] && !has_prev[j]
                && !(offer_valid && (offer_entry == ENTRY_BITS'(j)))
                && !(pick_valid && (pick_entry == ENTRY_BITS'(j)))
                && ((((phase[j] == READ_WAIT) || (phase[j] == WRITE_PARTIAL)) && read_room)
                    || ((phase[j] == WRITE_FULL) && (reads[j] == '0) && write_room));
        end
    end

    logic [63:0] issue_all;
    logic [63:0] issue_above;
    logic [6:0]  issue_first_all;
    logic [6:0]  issue_first_above;

    always_comb begin
        issue_all = '0;
        issue_above = '0;
        for (int j = 0; j < N; j++) begin
            issue_all[j] = issue_ready[j];
            issue_above[j] = issue_ready[j] && (ENTRY_BITS'(j) > issue_pointer);
        end
        issue_first_all = first_set(issue_all);
        issue_first_above = first_set(issue_above);
        issue_found = issue_first_all[6];
        issue_choice = issue_first_above[6] ? issue_first_above[ENTRY_BITS-1:0] : issue_first_all[ENTRY_BITS-1:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_entry <= '0;
            issue_pointer <= '0;
            offer_valid <= 1'b0;
            offer_entry <= '0;
            issue_valid <= 1'b0;
            issue_write <= 1'b0;
            issue_merge <= 1'b0;
            issue_slot <= 5'd0;
            issue_id <= 6'd0;
            issue_way <= 1'b0;
        end else begin
            if (!pick_valid || !offer_valid || issue_taken) begin
                pick_valid <= issue_found;
                pick_entry <= issue_choice;
                // A pick made while reads are barred leaves the pointer, or
                // a write below it would send the pointer back past reads
                // that wait for a slot, and the highest entries would starve.
                if (issue_found && read_room) begin
                    issue_pointer <= issue_choice;
                end
            end
            if (!offer_valid || issue_taken) begin
                offer_valid <= pick_valid;
                offer_entry <= pick_entry;
                issue_valid <= pick_valid;
                issue_write <= pick_write;
                issue_merge <= phase[pick_entry] == WRITE_PARTIAL;
                issue_slot <= key[pick_entry][4:0];
                issue_id <= key[pick_entry];
                issue_way <= way[pick_entry];
            end
        end
    end

    assign issue_entry = offer_entry;

    logic issue_address_load;
    logic [2:0] issue_address_clk;

    assign issue_address_load = !offer_valid || issue_taken;

    for (genvar lane = 0; lane < 3; lane++) begin : g_issue_address_lane
        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (issue_address_load),
            .test_enable (scan_en),
            .gated_clk   (issue_address_clk[lane])
        );

        always_ff @(posedge issue_address_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                issue_address[8*lane +: 8] <= '0;
            end else begin
                issue_address[8*lane +: 8] <= line[pick_entry][8*lane +: 8];
            end
        end
    end

    // lookups: a new entry at allocation, else a retry of an entry held
    // back from the least recently used way of a set with a waiting miss
    always_comb begin
        for (int j = 0; j < N; j++) begin
            waiting[j] = needs_pin[j] && missing[j] && !filling[j];
            blocked[j] = needs_pin[j] && !missing[j]
                && !(lookup_valid && (lookup_entry == ENTRY_BITS'(j)))
                && !(retry_valid && (retry_entry == ENTRY_BITS'(j)));
        end
    end

    logic [63:0] retry_all;
    logic [63:0] retry_above;
    logic [6:0]  retry_first_all;
    logic [6:0]  retry_first_above;

    always_comb begin
        retry_all = '0;
        retry_above = '0;
        for (int j = 0; j < N; j++) begin
            retry_all[j] = blocked[j];
            retry_above[j] = blocked[j] && (ENTRY_BITS'(j) > retry_pointer);
        end
        retry_first_all = first_set(retry_all);
        retry_first_above = first_set(retry_above);
        retry_found = retry_first_all[6];
        retry_choice = retry_first_above[6] ? retry_first_above[ENTRY_BITS-1:0] : retry_first_all[ENTRY_BITS-1:0];
    end

    // a held-back entry that a pinned younger entry waits for may still pin,
    // so that the two cannot keep the least recently used way between them
    always_comb begin
        retry_urgent = has_next[retry_entry] && pinned[next[retry_entry]] && valid[next[retry_entry]];
        for (int j = 0; j < N; j++) begin
            if (valid[j] && pinned[j] && has_prev[j] && (prev[j] == retry_entry)) begin
                retry_urgent = 1'b1;
            end
        end
    end

    // a set has a waiting miss while an entry waits for a check line of it
    // that is neither resident nor being filled
    assign retry_to_lookup = retry_valid && !allocate;
    assign next_lookup_set = allocate ? fold(allocate_line[23:3]) : set[retry_entry];

    always_comb begin
        next_set_miss = 1'b0;
        for (int j = 0; j < N; j++) begin
            if (waiting[j] && (set[j] == next_lookup_set)) begin
                next_set_miss = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retry_valid <= 1'b0;
            retry_entry <= '0;
            retry_pointer <= '0;
            lookup_valid <= 1'b0;
            lookup_entry <= '0;
            lookup_tag <= 16'd0;
            lookup_set <= 5'd0;
            lookup_set_miss <= 1'b0;
            lookup_urgent <= 1'b0;
        end else begin
            if (!retry_valid || retry_to_lookup) begin
                retry_valid <= retry_found;
                retry_entry <= retry_choice;
                if (retry_found) begin
                    retry_pointer <= retry_choice;
                end
            end
            lookup_valid <= allocate || retry_to_lookup;
            lookup_set <= next_lookup_set;
            lookup_set_miss <= next_set_miss;
            if (allocate) begin
                lookup_entry <= new_entry;
                lookup_tag <= allocate_line[23:8];
                lookup_urgent <= 1'b0;
            end else begin
                lookup_entry <= retry_entry;
                lookup_tag <= line[retry_entry][23:8];
                lookup_urgent <= retry_urgent;
            end
        end
    end

    // the miss engine serves the oldest waiting entry; age[i][j] for i < j
    // is set while entry i is older than entry j
    logic [N-1:0] oldest;
    logic [N-1:0] allocated;
    logic [N-1:0] age [N];
    logic [N-1:0] older [N];
    logic [20:0]  oldest_line;

    always_comb begin
        for (int i = 0; i < N; i++) begin
            allocated[i] = allocate && (new_entry == ENTRY_BITS'(i));
        end
    end

    for (genvar i = 0; i < N; i++) begin : g_age
        for (genvar j = 0; j < N; j++) begin : g_pair
            if (i < j) begin : g_stored
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        age[i][j] <= 1'b0;
                    end else if (allocated[j]) begin
                        age[i][j] <= 1'b1;
                    end else if (allocated[i]) begin
                        age[i][j] <= 1'b0;
                    end
                end
                assign older[i][j] = age[i][j];
            end else if (i > j) begin : g_mirror
                assign age[i][j] = 1'b0;
                assign older[i][j] = !age[j][i];
            end else begin : g_self
                assign age[i][j] = 1'b0;
                assign older[i][j] = 1'b0;
            end
        end
    end

    for (genvar i = 0; i < N; i++) begin : g_oldest
        logic [N-1:0] beaten;
        for (genvar j = 0; j < N; j++) begin : g_by
            assign beaten[j] = waiting[j] && older[j][i];
        end
        assign oldest[i] = waiting[i] && !(|beaten);
    end

    always_comb begin
        oldest_line = 21'd0;
        for (int i = 0; i < N; i++) begin
            if (oldest[i]) begin
                oldest_line = oldest_line | line[i][23:3];
            end
        end
    end

    // pins in the set of the miss
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            miss_request <= 1'b0;
            miss_request_line <= 21'd0;
            pinned_way_0 <= 1'b0;
            pinned_way_1 <= 1'b0;
        end else begin
            miss_request <= |waiting;
            miss_request_line <= oldest_line;
            pinned_way_0 <= 1'b0;
            pinned_way_1 <= 1'b0;
            for (int j = 0; j < N; j++) begin
                if (valid[j] && pinned[j] && (set[j] == miss_set)) begin
                    if (way[j]) begin
                        pinned_way_1 <= 1'b1;
                    end else begin
                        pinned_way_0 <= 1'b1;
                    end
                end
            end
        end
    end

    // merge chain
    logic [63:0] landed_bits;
    logic [6:0]  landed_first;

    always_comb begin
        landed_bits = '0;
        for (int j = 0; j < N; j++) begin
            landed_bits[j] = valid[j] && (phase[j] == WRITE_LANDED);
        end
        landed_first = first_set(landed_bits);
        landed_found = landed_first[6];
        landed_choice = landed_first[ENTRY_BITS-1:0];
        successor_found = 1'b0;
        successor = '0;
        for (int j = 0; j < N; j++) begin
            if (valid[j] && (phase[j] == WRITE_PARTIAL) && has_prev[j] && (prev[j] == chain_entry)) begin
                successor_found = 1'b1;
                successor = successor | ENTRY_BITS'(j);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_state <= CHAIN_IDLE;
            chain_entry <= '0;
            chain_settle <= 1'b0;
            successor_held <= 1'b0;
            successor_entry <= '0;
            merge_start <= 1'b0;
            merge_last <= 2'd0;
            merge_slots <= 20'd0;
            merge_old_slot <= 5'd0;
        end else begin
            merge_start <= 1'b0;
            successor_held <= successor_found;
            successor_entry <= successor;
            case (chain_state)
                CHAIN_IDLE: begin
                    if (chain_begin) begin
                        chain_state <= CHAIN_BUILD;
                        chain_settle <= 1'b1;
                        chain_entry <= landed_choice;
                        merge_last <= 2'd0;
                        merge_slots <= {15'd0, key[landed_choice][4:0]};
                        merge_old_slot <= rbuf_slot[landed_choice];
                    end
                end
                // the successor search of one cycle is used in the next
                CHAIN_BUILD: begin
                    if (chain_settle) begin
                        chain_settle <= 1'b0;
                    end else begin
                        if (successor_held) begin
                            chain_entry <= successor_entry;
                            chain_settle <= 1'b1;
                            merge_last <= merge_last + 2'd1;
                            // constant part-selects, as in the scheduler port
                            for (int s = 1; s < 4; s++) begin
                                if (int'(merge_last) + 1 == s) begin
                                    merge_slots[5*s +: 5] <= key[successor_entry][4:0];
                                end
                            end
                        end
                        if (!successor_held || (merge_last == 2'd2)) begin
                            chain_state <= CHAIN_START;
                        end
                    end
                end
                default: begin
                    merge_start <= 1'b1;
                    chain_state <= CHAIN_IDLE;
                end
            endcase
        end
    end

    logic merge_address_load;
    logic [2:0] merge_address_clk;

    assign merge_address_load = chain_begin;

    for (genvar lane = 0; lane < 3; lane++) begin : g_merge_address_lane
        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (merge_address_load),
            .test_enable (scan_en),
            .gated_clk   (merge_address_clk[lane])
        );

        always_ff @(posedge merge_address_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                merge_address[8*lane +: 8] <= '0;
            end else begin
                merge_address[8*lane +: 8] <= line[landed_choice][8*lane +: 8];
            end
        end
    end

endmodule
