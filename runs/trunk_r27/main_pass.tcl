source flow/common.tcl
source flow/backend_common.tcl
source flow/trunk.tcl
read_db $::env(TEST_DB)
set block [ord::get_db_block]
set_kit_routing
clear_access_points
puts "held [hold_trunk] blockages [llength $::trunk_blockages]"
set leaf_nets {}
foreach net [clock_tree_nets] {
  if {![$net isSpecial]} {
    lappend leaf_nets $net
  }
}
puts "leaf nets [llength $leaf_nets]"
set start [clock seconds]
detailed_route -output_drc $::env(TEST_OUT)_drc.rpt -verbose 1
puts "main pass [expr {[clock seconds] - $start}] s"
stop_on_open_clock_nets $leaf_nets "after the main pass"
release_trunk
stop_on_open_clock_nets [clock_tree_nets] "at the end"
write_db $::env(TEST_OUT)
