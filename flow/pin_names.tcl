# report_check_types prints flat instance names with bare brackets
# (u_scheduler_port.g_slot[18].g_lane[3].u_gate.u_cell/SCE), while odb keeps
# them escaped and STA patterns read brackets as a set. route_r31 stopped in
# the slew fix on such a pin of a clock gate.
proc escaped_pin {pin} {
  if {[string first "\\" $pin] >= 0} {
    return $pin
  }
  return [regsub -all {([][])} $pin {\\\1}]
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
