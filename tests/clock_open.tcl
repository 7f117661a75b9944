source flow/common.tcl
source flow/backend_common.tcl
source flow/trunk.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
stop_on_open_clock_nets [clock_tree_nets] "in the routed database"
