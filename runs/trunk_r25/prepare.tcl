# clock tree nets alone, global route and fillers, as trunk_r22 prepared them
source flow/common.tcl
source flow/backend_common.tcl
set trunk_layers {Metal4 Metal5}
read_db $::env(TEST_DB)
set block [ord::get_db_block]
if {[info exists ::env(TEST_PREP)] && $::env(TEST_PREP) ne ""} {
  foreach script $::env(TEST_PREP) { source $script }
}

set keep {}
foreach net [clock_tree_nets] {
  dict set keep [$net getName] 1
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} continue
  odb::dbNet_destroy $net
  incr removed
}
puts "kept [dict size $keep] clock nets, [llength [trunk_nets]] trunk nets, removed $removed"

set_backend_routing
layer_adjustments
global_route -verbose
set_kit_routing
filler_placement $filler_cells
global_connect
write_db $::env(TEST_OUT)
