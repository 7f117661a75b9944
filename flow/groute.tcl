source flow/common.tcl
source flow/backend_common.tcl
source flow/macro_diodes.tcl

read_db $out_dir/7_cts.odb
read_corner_libs
read_built_constraints slow $func_sdc
set_kit_rc $corner_roles
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set summary $report_dir/8_groute.txt
file delete $summary

proc check_trunk_rule {when} {
  set bare {}
  foreach net [trunk_nets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "groute: [llength $bare] trunk nets without the trunk rule $when, first [lindex $bare 0]"
  }
}

check_trunk_rule "before routing"

# diodes at the hardened blocks (flow/macro_diodes.tcl), before any route
place_macro_diodes $summary macro_diodes
detailed_placement
check_placement
global_connect

# Trunk nets take Metal4 and Metal5 through the router's clock layer range,
# which it applies to every net of the tree, leaves included.
set_backend_routing
layer_adjustments

proc route_and_count {report args} {
  set text [routed_with_congestion $report {*}$args]
  set overflow -1
  regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)} $text -> overflow
  return [list $overflow [regexp -all {GRT-0273} $text]]
}

lassign [route_and_count $report_dir/8_groute_congestion.rpt -verbose] overflow dropped
write_figure $summary overflow $overflow
write_figure $summary rules_dropped $dropped

# Under congestion the router drops non-default rules (GRT-0273), which
# would leave a trunk net at single width.
if {$dropped} {
  error "groute: the router dropped the rule of $dropped nets (GRT-0273)"
}
check_trunk_rule "after routing"

# antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin 10
file delete $report_dir/8_groute_congestion_antennas.rpt
if {[file exists $congestion_report]} {
  file rename $congestion_report $report_dir/8_groute_congestion_antennas.rpt
}
check_placement
global_connect

# incremental repair
estimate_parasitics -global_routing
report_slacks $summary routed
# Electrical and timing repair take incremental sessions of their own: in
# one, repair_timing stopped on an edge usage of 65535 left by repair_design's
# reroutes (GRT-0228, route_r24).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
routed_with_congestion $report_dir/8_groute_congestion_electrical.rpt -end_incremental -allow_congestion

# The reroutes of repair_design can leave an edge usage below zero, which
# repair_timing's session read as 65535 and stopped on (GRT-0229, trunk_r26).
# The design is therefore routed again from scratch before timing repair.
lassign [route_and_count $report_dir/8_groute_congestion_rerouted.rpt -allow_congestion -verbose] overflow dropped
write_figure $summary rerouted_overflow $overflow
if {$dropped} {
  error "groute: the router dropped the rule of $dropped nets (GRT-0273)"
}
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
place_macro_diodes $summary macro_diodes_repaired
detailed_placement
global_connect

# The end of this session can report congestion (GRT-0115) without writing
# its report (route_r41), so the design is routed again from scratch, which
# writes the report and the guides that the detailed route reads. A few
# gcells one track over (three in route_r23) are resolved by the detailed
# router, so the count is recorded and only a larger one stops the flow.
global_route -end_incremental -allow_congestion
lassign [route_and_count $report_dir/8_groute_congestion_repaired.rpt -allow_congestion -verbose] overflow dropped
write_figure $summary repaired_overflow $overflow
if {$dropped} {
  error "groute: the router dropped the rule of $dropped nets after repair (GRT-0273)"
}
check_trunk_rule "after repair"
set repaired_overflow [congested_gcells $report_dir/8_groute_congestion_repaired.rpt]
write_figure $summary repaired_overflow_gcells $repaired_overflow
if {$repaired_overflow > 20} {
  error "groute: $repaired_overflow congested gcells after repair"
}

estimate_parasitics -global_routing
report_slacks $summary repaired
check_antennas -report_file $report_dir/8_groute_antennas.rpt
set unserved [unserved_macro_pins]
write_figure $summary macro_pins_unserved [llength $unserved]
if {[llength $unserved]} {
  error "groute: [llength $unserved] block pins without a diode within $macro_diode_reach um, first [lindex $unserved 0]"
}
report_cell_count $report_dir/8_groute_cells.txt
puts [exec cat $summary]

write_guides $out_dir/8_groute.guide
write_db $out_dir/8_groute.odb
