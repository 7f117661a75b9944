# A functional inverter moved onto the north-west corner of u_cword_1. The
# check word macro sits flush with the west and north core edges, so no
# island lies within 200 um of its corner.
set macro [$block findInst u_cword_1.u_sram]
set box [$macro getBBox]
set moved ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && ![string match $spare_pattern [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "case: no functional inverter"
}
$moved setLocation [$box xMin] [expr {[$box yMax] - [[$moved getMaster] getHeight]}]
$moved setPlacementStatus PLACED
puts "case: [$moved getName] moved to the corner of [$macro getName]"
