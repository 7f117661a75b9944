module iecc_reset_seen (
    input  logic clk,
    input  logic reset_n,
    input  logic scan_mode,
    output logic reset_n_seen
);

    logic stage1;
    logic stage2;

    // The first stage holds a short pulse until the next edge. The second
    // has no reset, so the output falls and rises only at clock edges.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        stage2 <= stage1;
    end

    // pins drive the reset in scan mode
    assign reset_n_seen = scan_mode ? reset_n : stage2;

endmodule
