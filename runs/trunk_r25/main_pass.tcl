# main pass as flow/droute.tcl runs it, without the antenna rounds
source flow/common.tcl
source flow/backend_common.tcl
source runs/trunk_r25/wire_type.tcl
read_db $::env(TEST_DB)
set block [ord::get_db_block]
set_kit_routing

# trunk held
# A net without guides is left out of the router's rip-up by markers
# (canRipup in FlexDR_maze.cpp). Its iterations that rip up every net of a
# tile still reroute it, and then without guides (trunk_r25).
set held {}
if {[info exists ::env(HOLD_TRUNK)] && $::env(HOLD_TRUNK)} {
  foreach net [trunk_nets] {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    lappend held [list $net $guides]
  }
  puts "trunk nets held without guides: [llength $held]"
}

# trunk fixed
# The router never rips up a FIXED wire, turns its rip-up of every net of a
# tile into incremental routing once any wire is FIXED, reports no marker
# within a FIXED net and writes the wire back as it found it.
set fixed [expr {[info exists ::env(TRUNK_FIXED)] && $::env(TRUNK_FIXED)}]
if {$fixed} {
  foreach net [trunk_nets] {
    set_wire_type $net FIXED
  }
}

set limit {}
if {[info exists ::env(TEST_END_ITER)]} {
  set limit [list -droute_end_iter $::env(TEST_END_ITER)]
}
set start [clock seconds]
detailed_route -output_drc $::env(TEST_DRC) {*}$limit -verbose 1
puts "main pass [expr {[clock seconds] - $start}] s"

foreach item $held {
  lassign $item net guides
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}
if {$fixed} {
  foreach net [trunk_nets] {
    set_wire_type $net ROUTED
  }
}
write_db $::env(TEST_OUT)
