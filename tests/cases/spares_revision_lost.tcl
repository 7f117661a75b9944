# the idle cell of bit 5 removed
set hi [$block findInst u_registers.u_metal_revision.u_bit5_hi]
set lo [$block findInst u_registers.u_metal_revision.u_bit5_lo]
set idle $hi
set net [[$lo findITerm L_LO] getNet]
if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
  set idle $lo
}
puts "case: [$idle getName] removed"
$idle setDoNotTouch 0
odb::dbInst_destroy $idle
