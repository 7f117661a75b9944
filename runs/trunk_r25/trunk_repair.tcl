# trunk repair after the main pass: trunk nets rerouted on Metal4 and Metal5 alone
source flow/common.tcl
source flow/backend_common.tcl
source runs/trunk_r25/wire_type.tcl
read_db $::env(TEST_DB)
set block [ord::get_db_block]

set trunk {}
foreach net [trunk_nets] {
  dict set trunk [$net getName] 1
}

# trunk wires out
# Every trunk wire goes, the passing ones too, because the router reads a
# routed wire at the layer's default width whatever its rule, and would
# check the new trunk against 0.2 um images of the old one.
set cleared 0
foreach name [dict keys $trunk] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}

# other nets held
# A guide below the bottom routing layer that spans more than one gcell
# stops the router (DRT-0155), so the other nets lose their guides. Without
# guides the router leaves a net alone only in its rip-up by markers. In the
# iterations that rip up every net of a tile it reroutes them too, so with
# HOLD_FIXED their wires are rewritten as FIXED, which it never rips up.
set fixed [expr {[info exists ::env(HOLD_FIXED)] && $::env(HOLD_FIXED)}]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  if {$fixed} {
    set_wire_type $net FIXED
  }
  lappend held [list $net $guides]
}
puts "trunk wires cleared: $cleared of [dict size $trunk], other nets held: [llength $held]"

set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
set start [clock seconds]
detailed_route -output_drc $::env(TEST_DRC) -droute_end_iter $::env(TEST_END_ITER) -verbose 1
puts "trunk repair [expr {[clock seconds] - $start}] s"

foreach item $held {
  lassign $item net guides
  if {$fixed} {
    set_wire_type $net ROUTED
  }
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}
set_kit_routing
write_db $::env(TEST_OUT)
