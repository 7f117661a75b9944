# the diode nearest one SRAM address pin taken away, as a repair that
# rebuilt the net without it would leave it
set net [[[$block findInst u_cpar_0.u_sram] findITerm {A_ADDR[5]}] getNet]
foreach iterm [$net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
    odb::dbInst_destroy [$iterm getInst]
  }
}
