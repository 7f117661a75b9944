source flow/common.tcl
source flow/backend_common.tcl
source flow/trunk.tcl
read_db $::env(TEST_DB)
set block [ord::get_db_block]
puts "access points before: [llength [$block getAccessPoints]]"
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "removed $removed"
set_kit_routing
set summary $::env(TEST_OUT).txt
file delete $summary
route_trunk $::env(TEST_OUT)_drc.rpt $::env(TEST_OUT)_ant.rpt $summary
puts [exec cat $summary]
write_db $::env(TEST_OUT)
