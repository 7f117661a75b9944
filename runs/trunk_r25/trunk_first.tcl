# trunk pass of trunk_r22 (route_trunk of its flow.patch): trunk nets alone on Metal4 and Metal5
source flow/common.tcl
source flow/backend_common.tcl
read_db $::env(TEST_DB)
set block [ord::get_db_block]

set trunk {}
foreach net [trunk_nets] {
  dict set trunk [$net getName] 1
}

# The router stops on the guides of a special net (DRT-0218), so they are
# set aside while every other net is special.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $net setSpecial
  lappend held [list $net $guides]
}

set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
set start [clock seconds]
detailed_route -output_drc $::env(TEST_DRC) -verbose 1
puts "trunk pass [expr {[clock seconds] - $start}] s, [dict size $trunk] trunk nets"

foreach item $held {
  lassign $item net guides
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}
set_kit_routing
write_db $::env(TEST_OUT)
