# u_cword_0 moved down onto u_rbuf_lo, so rows M1 and M2 abut there as they
# did before route_r22
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch -glob [$inst getName] {
    u_cword_0.* { set upper $inst }
    u_rbuf_lo.* { set lower $inst }
  }
}
set drop [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
lassign [$upper getLocation] x y
$upper setPlacementStatus PLACED
$upper setLocation $x [expr {$y - $drop}]
