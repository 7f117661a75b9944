# every diode on the nets out of one SRAM moved 60 um away, as a
# legalisation that found no free site nearby would leave them
set macro [$block findInst u_cword_0.u_sram]
foreach iterm [$macro getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 60 * [$block getDbUnitsPerMicron]}] $y
    }
  }
}
