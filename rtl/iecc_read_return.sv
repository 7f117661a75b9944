module iecc_read_return (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic        arb_rr_valid,
    input  logic        arb_rr_ready,
    output logic [5:0]  arb_rr_id,
    output logic        arb_rr_last,
    output logic        arb_rr_corrected,
    output logic        arb_rr_error,
    output logic [63:0] arb_rr_data,
    output logic [7:0]  arb_rr_par,

    input  logic        beat_valid,
    input  logic        beat_first,
    input  logic        beat_last,
    input  logic [2:0]  beat_index,
    input  logic [4:0]  beat_slot,
    input  logic        beat_merge,
    input  logic        beat_way,
    input  logic [23:0] beat_address,
    input  logic [5:0]  beat_id,
    input  logic [63:0] beat_data,
    input  logic [7:0]  beat_parity,
    input  logic [7:0]  beat_partial,
    input  logic        beat_partial_error,
    input  logic [63:0] check_word_0,
    input  logic [63:0] check_word_1,

    output logic        rbuf_write,
    output logic [7:0]  rbuf_write_address,
    output logic [63:0] rbuf_write_data,
    output logic [15:0] rbuf_write_side,
    output logic        rbuf_read,
    output logic [7:0]  rbuf_read_address,
    input  logic [63:0] rbuf_read_word,
    input  logic [9:0]  rbuf_read_side,

    input  logic        merge_read,
    input  logic [7:0]  merge_read_address,
    output logic [63:0] rbuf_data,
    output logic [7:0]  rbuf_parity,
    output logic        rbuf_uncorrectable,
    output logic        old_line,
    output logic [4:0]  old_line_slot,

    output logic [4:0]  drain_slot,
    input  logic [5:0]  drain_id,
    output logic        release_valid,
    output logic [4:0]  release_slot,
    output logic        release_next,

    input  logic        inject_decoder,
    input  logic        inject_rbuf,
    output logic        inject_decoder_done,
    output logic        inject_rbuf_done,
    output logic        corrected_event,
    output logic [23:0] corrected_address,
    output logic [2:0]  corrected_beat,
    output logic [7:0]  corrected_syndrome,
    output logic        uncorrectable_event,
    output logic [23:0] uncorrectable_address,
    output logic [2:0]  uncorrectable_beat,
    output logic        read_report_load,
    output logic        decoder_event,
    output logic        rbuf_event
);

    // check byte of the beat
    logic [63:0] line_word;
    logic [55:0] check_shift;
    logic [7:0]  check_byte;

    assign line_word = beat_way ? check_word_1 : check_word_0;
    assign check_byte = beat_first ? line_word[7:0] : check_shift[7:0];

    logic [55:0] check_shift_next;

    assign check_shift_next = beat_first ? line_word[63:8] : {8'd0, check_shift[55:8]};

    logic check_shift_load;
    logic [6:0] check_shift_clk;

    assign check_shift_load = beat_valid;

    for (genvar lane = 0; lane < 7; lane++) begin : g_check_shift_lane
        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (check_shift_load),
            .test_enable (scan_en),
            .gated_clk   (check_shift_clk[lane])
        );

        always_ff @(posedge check_shift_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                check_shift[8*lane +: 8] <= '0;
            end else begin
                check_shift[8*lane +: 8] <= check_shift_next[8*lane +: 8];
            end
        end
    end

    // decode
    logic [63:0] decoded_data;
    logic [7:0]  decoded_parity;
    logic [7:0]  returned_parity;
    logic        decoded_corrected;
    logic        decoded_uncorrectable;
    logic [7:0]  decoded_syndrome;

    assign inject_decoder_done = beat_valid && inject_decoder;

    iecc_decoder u_decoder (
        .data          (beat_data),
        .data_par      (beat_parity),
        .partial       (beat_partial),
        .check         (check_byte),
        .inject_parity (inject_decoder_done),
        .out_data      (decoded_data),
        .out_par       (decoded_parity),
        .corrected     (decoded_corrected),
        .uncorrectable (decoded_uncorrectable),
        .syndrome      (decoded_syndrome)
    );

    // the injected inversion exercises the compare only
    assign returned_parity = decoded_parity ^ {7'd0, inject_decoder_done};

    // beats of an old line are not counted here, because only the merged
    // result is visible, and a poisoned one is counted as it is written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_event <= 1'b0;
            uncorrectable_event <= 1'b0;
        end else begin
            corrected_event <= beat_valid && !beat_merge && decoded_corrected;
            uncorrectable_event <= beat_valid && !beat_merge && decoded_uncorrectable;
        end
    end

    // The logs keep their contents over a core reset and copy these fields
    // on read_report_load. Neither has a reset, so they change only at clock
    // edges, and a log takes a whole address or none.
    always_ff @(posedge clk) begin
        read_report_load <= beat_valid && !beat_merge && (decoded_corrected || decoded_uncorrectable);
        corrected_address <= beat_address;
        corrected_beat <= beat_index;
        corrected_syndrome <= decoded_syndrome;
        uncorrectable_address <= beat_address;
        uncorrectable_beat <= beat_index;
    end

    // every beat into its slot
    logic        write_merge;
    logic        write_last;
    logic [7:0]  write_parity;
    logic        write_corrected;
    logic        write_uncorrectable;
    logic        write_bypass;
    logic        inject_stored;
    logic        bypass_push;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rbuf_write <= 1'b0;
            rbuf_write_address <= 8'd0;
            rbuf_write_data <= 64'd0;
            write_parity <= 8'd0;
            write_corrected <= 1'b0;
            write_uncorrectable <= 1'b0;
            write_merge <= 1'b0;
            write_last <= 1'b0;
            write_bypass <= 1'b0;
        end else begin
            rbuf_write <= beat_valid;
            rbuf_write_address <= {beat_slot, beat_index};
            rbuf_write_data <= decoded_data;
            write_parity <= returned_parity;
            write_corrected <= decoded_corrected;
            write_uncorrectable <= decoded_uncorrectable;
            write_merge <= beat_merge;
            write_last <= beat_last;
            write_bypass <= bypass_push;
        end
    end

    // The decoder's predicted parity is compared with the parity of the
    // registered decoded beat one cycle later, at the register that feeds
    // the read-return buffer, which keeps the compare off the decode path.
    logic [7:0] predicted_parity;
    logic       partial_error;
    logic [7:0] decoded_byte_parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            predicted_parity <= 8'd0;
            partial_error <= 1'b0;
        end else begin
            predicted_parity <= decoded_parity;
            partial_error <= beat_partial_error;
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            decoded_byte_parity[b] = ^rbuf_write_data[8*b +: 8];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decoder_event <= 1'b0;
        end else begin
            decoder_event <= rbuf_write && ((decoded_byte_parity != predicted_parity) || partial_error);
        end
    end

    // a beat that went straight to the arbiter is never read back, so the
    // injected parity error waits for a beat that will be
    assign inject_stored = rbuf_write && !write_bypass && inject_rbuf;
    assign rbuf_write_side = {6'd0, write_uncorrectable, write_corrected, write_parity ^ {7'd0, inject_stored}};
    assign inject_rbuf_done = inject_stored;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_line <= 1'b0;
            old_line_slot <= 5'd0;
        end else begin
            old_line <= rbuf_write && write_merge && write_last;
            old_line_slot <= rbuf_write_address[7:3];
        end
    end

    // beats written of the arriving line
    logic [4:0] arriving_slot;
    logic [3:0] arriving_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arriving_slot <= 5'd0;
            arriving_written <= 4'd8;
        end else if (beat_valid && beat_first) begin
            arriving_slot <= beat_slot;
            arriving_written <= 4'd0;
        end else if (rbuf_write) begin
            arriving_written <= arriving_written + 4'd1;
        end
    end

    // return order
    logic [4:0] line_queue [32];
    logic [4:0] line_head;
    logic [4:0] line_tail;
    logic [5:0] line_count;
    logic       line_push;
    logic       line_pop;
    logic [4:0] head_slot;
    logic       head_bypass;
    logic [2:0] head_next;

    logic [1:0] rr_count;
    logic       drain_access;
    logic       drain_capture;
    logic       drain_want;
    logic       drain_go;
    logic       drain_written;
    logic       bypass_first;
    logic       bypass_next;

    assign drain_slot = head_slot;

    assign line_push = beat_valid && beat_first && !beat_merge;
    assign bypass_first = line_push && (line_count == 6'd0) && !drain_access && !drain_capture && (rr_count <= 2'd2);
    assign bypass_next = beat_valid && !beat_first && !beat_merge && (line_count != 6'd0) && head_bypass
        && (head_slot == beat_slot) && (head_next == beat_index) && (rr_count <= 2'd2);
    assign bypass_push = bypass_first || bypass_next;

    assign drain_written = (head_slot != arriving_slot) || ({1'b0, head_next} < arriving_written);
    assign drain_want = (line_count != 6'd0) && !head_bypass && drain_written
        && ({1'b0, rr_count} + {2'd0, drain_access} + {2'd0, drain_capture} <= 3'd2);
    assign drain_go = drain_want && !merge_read;
    assign line_pop = (bypass_next && beat_last) || (drain_go && (head_next == 3'd7));
    assign release_next = line_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 32; s++) begin
                line_queue[s] <= 5'd0;
            end
            line_head <= 5'd0;
            line_tail <= 5'd0;
            line_count <= 6'd0;
            head_slot <= 5'd0;
            head_bypass <= 1'b0;
            head_next <= 3'd0;
            release_valid <= 1'b0;
            release_slot <= 5'd0;
        end else begin
            if (line_push) begin
                line_queue[line_tail] <= beat_slot;
                line_tail <= line_tail + 5'd1;
            end
            if (line_pop) begin
                line_head <= line_head + 5'd1;
            end
            line_count <= line_count + {5'd0, line_push} - {5'd0, line_pop};

            // the head slot is kept in a register of its own, off the queue mux
            if (line_pop) begin
                head_slot <= (line_count == 6'd1) ? beat_slot : line_queue[line_head + 5'd1];
            end else if (line_push && (line_count == 6'd0)) begin
                head_slot <= beat_slot;
            end

            // a line leaves the bypass for good on its first missed beat
            if (bypass_first) begin
                head_bypass <= 1'b1;
                head_next <= 3'd1;
            end else if (line_pop) begin
                head_bypass <= 1'b0;
                head_next <= 3'd0;
            end else if (bypass_next || drain_go) begin
                head_next <= head_next + 3'd1;
            end else if (line_push && (line_count == 6'd0)) begin
                head_bypass <= 1'b0;
                head_next <= 3'd0;
            end else if (beat_valid && head_bypass && (head_slot == beat_slot) && (head_next == beat_index)) begin
                head_bypass <= 1'b0;
            end
            release_valid <= line_pop;
            release_slot <= head_slot;
        end
    end

    // port B, merge first
    logic [5:0]  drain_access_id;
    logic        drain_access_last;
    logic [5:0]  drain_capture_id;
    logic        drain_capture_last;
    logic        rbuf_access;
    logic        rbuf_capture;
    logic [63:0] rbuf_capture_data;
    logic [9:0]  rbuf_capture_side;

    assign rbuf_read = merge_read || drain_go;
    assign rbuf_read_address = merge_read ? merge_read_address : {head_slot, head_next};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_access <= 1'b0;
            drain_access_id <= 6'd0;
            drain_access_last <= 1'b0;
            drain_capture <= 1'b0;
            drain_capture_id <= 6'd0;
            drain_capture_last <= 1'b0;
            rbuf_access <= 1'b0;
            rbuf_capture <= 1'b0;
            rbuf_capture_data <= 64'd0;
            rbuf_capture_side <= 10'd0;
            rbuf_event <= 1'b0;
        end else begin
            drain_access <= drain_go;
            drain_access_id <= drain_id;
            drain_access_last <= head_next == 3'd7;
            drain_capture <= drain_access;
            drain_capture_id <= drain_access_id;
            drain_capture_last <= drain_access_last;
            rbuf_access <= rbuf_read;
            rbuf_capture <= rbuf_access;
            rbuf_capture_data <= rbuf_read_word;
            rbuf_capture_side <= rbuf_read_side;
            rbuf_event <= rbuf_capture && (rbuf_parity != rbuf_capture_side[7:0]);
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            rbuf_parity[b] = ^rbuf_capture_data[8*b +: 8];
        end
    end

    assign rbuf_data = rbuf_capture_data;
    assign rbuf_uncorrectable = rbuf_capture_side[9];

    // return skid and output register
    logic [80:0] rr_skid [3];
    logic [1:0]  rr_head;
    logic [1:0]  rr_tail;
    logic        rr_load;
    logic        rr_pop;
    logic        rr_push;
    logic        rr_incoming;
    logic [80:0] rr_beat;

    assign rr_incoming = bypass_push || drain_capture;
    assign rr_beat = drain_capture
        ? {drain_capture_id, drain_capture_last, rbuf_capture_side[9:8], rbuf_parity, rbuf_capture_data}
        : {beat_id, beat_last, decoded_uncorrectable, decoded_corrected, returned_parity, decoded_data};
    assign rr_load = arb_rr_ready || !arb_rr_valid;
    assign rr_pop = rr_load && (rr_count != 2'd0);
    assign rr_push = rr_incoming && ((rr_count != 2'd0) || !rr_load);

    logic [80:0] rr_word;

    assign rr_word = (rr_count != 2'd0) ? rr_skid[rr_head] : rr_beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arb_rr_valid <= 1'b0;
            arb_rr_id <= 6'd0;
            arb_rr_last <= 1'b0;
            arb_rr_error <= 1'b0;
            arb_rr_corrected <= 1'b0;
            rr_count <= 2'd0;
            rr_head <= 2'd0;
            rr_tail <= 2'd0;
        end else begin
            if (rr_load) begin
                arb_rr_valid <= (rr_count != 2'd0) || rr_incoming;
                arb_rr_id <= rr_word[80:75];
                arb_rr_last <= rr_word[74];
                arb_rr_error <= rr_word[73];
                arb_rr_corrected <= rr_word[72];
            end
            if (rr_push) begin
                rr_tail <= (rr_tail == 2'd2) ? 2'd0 : rr_tail + 2'd1;
            end
            if (rr_pop) begin
                rr_head <= (rr_head == 2'd2) ? 2'd0 : rr_head + 2'd1;
            end
            rr_count <= rr_count + {1'b0, rr_push} - {1'b0, rr_pop};
        end
    end

    // output register and skid
    logic       rr_output_load;
    logic [7:0] arb_rr_data_clk;
    logic       arb_rr_par_clk;

    assign rr_output_load = rr_load;

    for (genvar lane = 0; lane < 8; lane++) begin : g_arb_rr_data_lane
        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (rr_output_load),
            .test_enable (scan_en),
            .gated_clk   (arb_rr_data_clk[lane])
        );

        always_ff @(posedge arb_rr_data_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                arb_rr_data[8*lane +: 8] <= '0;
            end else begin
                arb_rr_data[8*lane +: 8] <= rr_word[8*lane +: 8];
            end
        end
    end

    iecc_clock_gate u_arb_rr_par_gate (
        .clk         (clk),
        .enable      (rr_output_load),
        .test_enable (scan_en),
        .gated_clk   (arb_rr_par_clk)
    );

    always_ff @(posedge arb_rr_par_clk or negedge rst_n) begin
        if (!rst_n) begin
            arb_rr_par <= '0;
        end else begin
            arb_rr_par <= rr_word[71:64];
        end
    end

    logic [2:0] rr_skid_load;
    logic [10:0] rr_skid_clk [3];

    for (genvar e = 0; e < 3; e++) begin : g_rr_skid
        assign rr_skid_load[e] = rr_push && (rr_tail == 2'(e));

        for (genvar lane = 0; lane < 11; lane++) begin : g_lane
            localparam int LOW = 8 * lane;
            localparam int WIDTH = (81 - LOW < 8) ? 81 - LOW : 8;

            iecc_clock_gate u_gate (
                .clk         (clk),
                .enable      (rr_skid_load[e]),
                .test_enable (scan_en),
                .gated_clk   (rr_skid_clk[e][lane])
            );

            always_ff @(posedge rr_skid_clk[e][lane] or negedge rst_n) begin
                if (!rst_n) begin
                    rr_skid[e][LOW +: WIDTH] <= '0;
                end else begin
                    rr_skid[e][LOW +: WIDTH] <= rr_beat[LOW +: WIDTH];
                end
            end
        end
    end

endmodule
