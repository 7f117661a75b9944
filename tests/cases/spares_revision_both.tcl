# the idle cell of bit 3 joined to the net of its partner, so both drive the revision bit
set hi [[$block findInst u_registers.u_metal_revision.u_bit3_hi] findITerm L_HI]
set lo [[$block findInst u_registers.u_metal_revision.u_bit3_lo] findITerm L_LO]
set used $lo
set idle $hi
if {[$hi getNet] ne "NULL" && [llength [[$hi getNet] getITerms]] > 1} {
  set used $hi
  set idle $lo
}
set inst [$idle getInst]
$inst setDoNotTouch 0
$idle disconnect
$idle connect [$used getNet]
$inst setDoNotTouch 1
puts "case: [$inst getName] on [[$used getNet] getName]"
