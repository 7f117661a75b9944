# markers of a routed database read in a session of its own
source flow/common.tcl
source flow/backend_common.tcl
source runs/trunk_r25/wire_type.tcl
read_db $::env(CHECK_DB)
set_kit_routing

if {[info exists ::env(TRUNK_FIXED)] && $::env(TRUNK_FIXED)} {
  foreach net [trunk_nets] {
    set_wire_type $net FIXED
  }
}

# Every net is routed, so the router's first pass routes nothing and only
# checks. Trunk wires are read at the default width (see trunk_r25).
detailed_route -output_drc $::env(CHECK_DRC) -droute_end_iter 0 -verbose 1
set markers [regexp -all -line {^violation type} [exec cat $::env(CHECK_DRC)]]
puts "check_markers: $markers"
