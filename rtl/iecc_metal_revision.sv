// Metal revision: the low byte of ID. Each bit has its own pair of tie
// cells, placed side by side by the flow, of which only the one that gives
// the bit's value is connected. A later change in metal alone sets a bit by
// moving its connection to the other cell of its pair. The cells are kept
// through synthesis, so that no bit becomes a constant inside the read
// logic, and the flow keeps both cells of every pair in place.
module iecc_metal_revision #(
    parameter logic [7:0] REVISION = 8'h00
) (
    output logic [7:0] revision
);

    logic [7:0] high;
    logic [7:0] low;

    (* keep *) sg13g2_tiehi u_bit0_hi (.L_HI(high[0]));
    (* keep *) sg13g2_tielo u_bit0_lo (.L_LO(low[0]));
    (* keep *) sg13g2_tiehi u_bit1_hi (.L_HI(high[1]));
    (* keep *) sg13g2_tielo u_bit1_lo (.L_LO(low[1]));
    (* keep *) sg13g2_tiehi u_bit2_hi (.L_HI(high[2]));
    (* keep *) sg13g2_tielo u_bit2_lo (.L_LO(low[2]));
    (* keep *) sg13g2_tiehi u_bit3_hi (.L_HI(high[3]));
    (* keep *) sg13g2_tielo u_bit3_lo (.L_LO(low[3]));
    (* keep *) sg13g2_tiehi u_bit4_hi (.L_HI(high[4]));
    (* keep *) sg13g2_tielo u_bit4_lo (.L_LO(low[4]));
    (* keep *) sg13g2_tiehi u_bit5_hi (.L_HI(high[5]));
    (* keep *) sg13g2_tielo u_bit5_lo (.L_LO(low[5]));
    (* keep *) sg13g2_tiehi u_bit6_hi (.L_HI(high[6]));
    (* keep *) sg13g2_tielo u_bit6_lo (.L_LO(low[6]));
    (* keep *) sg13g2_tiehi u_bit7_hi (.L_HI(high[7]));
    (* keep *) sg13g2_tielo u_bit7_lo (.L_LO(low[7]));

    // a bitwise choice, so that each bit takes one cell of its pair
    assign revision = (REVISION & high) | (~REVISION & low);

endmodule
