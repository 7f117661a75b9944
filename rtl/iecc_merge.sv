module iecc_merge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [1:0]  start_last,
    input  logic [19:0] start_slots,
    input  logic [4:0]  start_old_slot,
    input  logic [23:0] start_address,
    output logic        busy,
    output logic        done,

    output logic        wbuf_read,
    output logic [7:0]  wbuf_read_address,
    input  logic [63:0] wbuf_read_data,
    input  logic [7:0]  wbuf_read_parity,
    input  logic [7:0]  wbuf_read_strobe,

    output logic        rbuf_read,
    output logic [7:0]  rbuf_read_address,
    input  logic [63:0] rbuf_read_data,
    input  logic [7:0]  rbuf_read_parity,
    input  logic        rbuf_read_uncorrectable,
    output logic        rbuf_release,
    output logic [4:0]  rbuf_release_slot,
    output logic        rbuf_release_next,

    output logic        wbuf_write,
    output logic [7:0]  wbuf_write_address,
    output logic [63:0] wbuf_write_data,
    output logic [7:0]  wbuf_write_parity,
    output logic [7:0]  wbuf_write_strobe,

    input  logic        inject_merge,
    output logic        inject_merge_done,
    output logic        parity_event,
    output logic        poison_event,
    output logic [23:0] poison_address,
    output logic [2:0]  poison_beat,
    output logic        poison_report_load
);

    logic        reading;
    logic [2:0]  read_beat;
    logic [1:0]  read_write;
    logic [1:0]  chain_last;
    logic [19:0] chain_slots;
    logic [4:0]  old_slot;
    logic [23:0] chain_address;
    logic [4:0]  read_slot;
    logic        read_final;

    logic        access_valid;
    logic        access_first;
    logic        access_final;
    logic [4:0]  access_slot;
    logic [2:0]  access_beat;

    logic        capture_valid;
    logic        capture_first;
    logic        capture_final;
    logic [4:0]  capture_slot;
    logic [2:0]  capture_beat;

    logic [63:0] old_data;
    logic [7:0]  old_parity;
    logic        old_poison;
    logic [63:0] merged_data;
    logic [7:0]  merged_parity;
    logic        merged_poison;

    logic        merge_valid;
    logic        merge_final;
    logic [4:0]  merge_slot;
    logic [2:0]  merge_beat;
    logic [63:0] merge_data;
    logic [7:0]  merge_parity;
    logic        merge_poison;

    logic [7:0]  merge_actual_parity;
    logic [7:0]  merge_checked_parity;

    // read sequence, beat-major
    assign read_slot  = chain_slots[5*read_write +: 5];
    assign read_final = (read_beat == 3'd7) && (read_write == chain_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            reading <= 1'b0;
            read_beat <= 3'd0;
            read_write <= 2'd0;
        end else begin
            if (start && !busy) begin
                busy <= 1'b1;
                reading <= 1'b1;
                read_beat <= 3'd0;
                read_write <= 2'd0;
            end else if (reading) begin
                if (read_final) begin
                    reading <= 1'b0;
                end
                if (read_write == chain_last) begin
                    read_write <= 2'd0;
                    read_beat <= read_beat + 3'd1;
                end else begin
                    read_write <= read_write + 2'd1;
                end
            end
            if (done) begin
                busy <= 1'b0;
            end
        end
    end

    // chain registers
    logic       chain_load;
    logic [2:0] chain_slots_clk;
    logic [2:0] chain_address_clk;
    logic       chain_old_clk;

    assign chain_load = start && !busy;

    for (genvar lane = 0; lane < 3; lane++) begin : g_chain_slots_lane
        localparam int LOW = 8 * lane;
        localparam int WIDTH = (20 - LOW < 8) ? 20 - LOW : 8;

        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (chain_load),
            .test_enable (scan_en),
            .gated_clk   (chain_slots_clk[lane])
        );

        always_ff @(posedge chain_slots_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                chain_slots[LOW +: WIDTH] <= '0;
            end else begin
                chain_slots[LOW +: WIDTH] <= start_slots[LOW +: WIDTH];
            end
        end
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_chain_address_lane
        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (chain_load),
            .test_enable (scan_en),
            .gated_clk   (chain_address_clk[lane])
        );

        always_ff @(posedge chain_address_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                chain_address[8*lane +: 8] <= '0;
            end else begin
                chain_address[8*lane +: 8] <= start_address[8*lane +: 8];
            end
        end
    end

    iecc_clock_gate u_chain_old_gate (
        .clk         (clk),
        .enable      (chain_load),
        .test_enable (scan_en),
        .gated_clk   (chain_old_clk)
    );

    always_ff @(posedge chain_old_clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_last <= '0;
            old_slot <= '0;
        end else begin
            chain_last <= start_last;
            old_slot <= start_old_slot;
        end
    end

    assign wbuf_read = reading;
    assign wbuf_read_address = {read_slot, read_beat};
    assign rbuf_read = reading && (read_write == 2'd0);
    assign rbuf_read_address = {old_slot, read_beat};

    // macro access and capture stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_first <= 1'b0;
            access_final <= 1'b0;
            access_slot <= 5'd0;
            access_beat <= 3'd0;
            capture_valid <= 1'b0;
            capture_first <= 1'b0;
            capture_final <= 1'b0;
            capture_slot <= 5'd0;
            capture_beat <= 3'd0;
        end else begin
            access_valid <= reading;
            access_first <= read_write == 2'd0;
            access_final <= read_final;
            access_slot <= read_slot;
            access_beat <= read_beat;
            capture_valid <= access_valid;
            capture_first <= access_first;
            capture_final <= access_final;
            capture_slot <= access_slot;
            capture_beat <= access_beat;
        end
    end

    // the second and later writes of a chain take their old beat from the
    // merge register, because port A writes that beat in the same cycle and
    // a port-B read of it would return the word from before the merge
    assign old_data   = capture_first ? rbuf_read_data : merge_data;
    assign old_parity = capture_first ? rbuf_read_parity : merge_parity;
    assign old_poison = capture_first ? rbuf_read_uncorrectable : merge_poison;

    // byte-wise strobe merge
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            merged_data[8*b +: 8] = wbuf_read_strobe[b] ? wbuf_read_data[8*b +: 8] : old_data[8*b +: 8];
            merged_parity[b] = wbuf_read_strobe[b] ? wbuf_read_parity[b] : old_parity[b];
        end
    end

    assign merged_poison = old_poison && !(&wbuf_read_strobe);

    // merge register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_final <= 1'b0;
            merge_poison <= 1'b0;
        end else begin
            merge_valid <= capture_valid;
            merge_final <= capture_valid && capture_final;
            if (capture_valid) begin
                merge_poison <= merged_poison;
            end
        end
    end

    // merge register
    logic       merge_load;
    logic [7:0] merge_data_clk;
    logic       merge_parity_clk;
    logic       merge_address_clk;

    assign merge_load = capture_valid;

    for (genvar lane = 0; lane < 8; lane++) begin : g_merge_data_lane
        iecc_clock_gate u_gate (
            .clk         (clk),
            .enable      (merge_load),
            .test_enable (scan_en),
            .gated_clk   (merge_data_clk[lane])
        );

        always_ff @(posedge merge_data_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                merge_data[8*lane +: 8] <= '0;
            end else begin
                merge_data[8*lane +: 8] <= merged_data[8*lane +: 8];
            end
        end
    end

    iecc_clock_gate u_merge_parity_gate (
        .clk         (clk),
        .enable      (merge_load),
        .test_enable (scan_en),
        .gated_clk   (merge_parity_clk)
    );

    always_ff @(posedge merge_parity_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_parity <= '0;
        end else begin
            merge_parity <= merged_parity;
        end
    end

    iecc_clock_gate u_merge_address_gate (
        .clk         (clk),
        .enable      (merge_load),
        .test_enable (scan_en),
        .gated_clk   (merge_address_clk)
    );

    always_ff @(posedge merge_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_slot <= '0;
            merge_beat <= '0;
        end else begin
            merge_slot <= capture_slot;
            merge_beat <= capture_beat;
        end
    end

    // write-back into the slot, with an all-zero strobe field for poison
    assign wbuf_write = merge_valid;
    assign wbuf_write_address = {merge_slot, merge_beat};
    assign wbuf_write_data = merge_data;
    assign wbuf_write_parity = merge_parity;
    assign wbuf_write_strobe = merge_poison ? 8'h00 : 8'hFF;

    // parity compare on the merge register
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            merge_actual_parity[b] = ^merge_data[8*b +: 8];
        end
    end

    assign merge_checked_parity = merge_parity ^ {7'd0, inject_merge};
    assign inject_merge_done = merge_valid && inject_merge;

    assign rbuf_release_next = capture_valid && capture_first && (capture_beat == 3'd7);

    // events and slot release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_event <= 1'b0;
            poison_event <= 1'b0;
            rbuf_release <= 1'b0;
            rbuf_release_slot <= 5'd0;
            done <= 1'b0;
        end else begin
            parity_event <= merge_valid && (merge_actual_parity != merge_checked_parity);
            poison_event <= merge_valid && merge_poison;
            rbuf_release <= rbuf_release_next;
            rbuf_release_slot <= old_slot;
            done <= merge_final;
        end
    end

    // copied by the uncorrectable log on poison_report_load, and kept
    // without a reset, so that the log takes a whole address or none
    always_ff @(posedge clk) begin
        poison_report_load <= merge_valid && merge_poison;
        poison_address <= chain_address;
        poison_beat <= merge_beat;
    end

endmodule
