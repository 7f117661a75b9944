# one functional flip-flop with its clock pin tied low beside the spares
set spare_low ""
foreach net [$block getNets] {
  if {[string match ${spare_pattern}_lo [$net getName]]} {
    set spare_low $net
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_registers.write_toggle$*} [$inst getName]]} {
    set flop $inst
  }
}
if {![info exists flop] || $spare_low eq ""} {
  error "case: no flip-flop of u_registers.write_toggle or no spare tie net"
}
$spare_low setDoNotTouch 0
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $spare_low
puts "case: [$flop getName] clocked from [$spare_low getName]"
