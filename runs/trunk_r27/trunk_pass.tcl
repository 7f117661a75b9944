source flow/common.tcl
source flow/backend_common.tcl
source flow/trunk.tcl
read_db $::env(TEST_DB)
set_kit_routing
set summary $::env(TEST_OUT).txt
file delete $summary
route_trunk $::env(TEST_OUT)_drc.rpt $::env(TEST_OUT)_ant.rpt $summary
puts [exec cat $summary]
write_db $::env(TEST_OUT)
