# report_check_types prints flat instance names with bare brackets
# (u_scheduler_port.g_slot[18].g_lane[3].u_gate.u_cell/SCE), while odb keeps
# them escaped, and a macro's bus pins (B_ADDR[3]) are bus bits, not names
# with brackets. route_r31 stopped in the slew fix on such a pin of a clock
# gate, and then on a macro's address pin.

# a reported pin name with the brackets of its instance name escaped
proc escaped_pin {pin} {
  set slash [string last / $pin]
  set inst [string range $pin 0 [expr {$slash - 1}]]
  if {[string first "\\" $inst] < 0} {
    set inst [regsub -all {([][])} $inst {\\\1}]
  }
  return $inst[string range $pin $slash end]
}

# the odb pin of a reported pin name, or NULL
proc pin_iterm {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [escaped_pin $pin]]
  }
  return $iterm
}

# the STA pin of an odb pin, found among its instance's pins by port name
# rather than by a name pattern
proc sta_pin {iterm} {
  set port [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  error "pin_names: no STA pin for [[$iterm getInst] getName]/$port"
}
