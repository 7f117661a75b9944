source flow/common.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
read_kit_libs slow
read_checked_constraints slow $func_sdc
puts "constraints_reader: $func_sdc read clean on [file tail $::env(CHECK_DB)]"
