source flow/common.tcl
source flow/backend_common.tcl
source flow/trunk.tcl
source flow/eco_common.tcl

read_db $out_dir/9_eco_trunk.odb
read_corner_libs
read_built_constraints slow $func_sdc
set_kit_rc $corner_roles
set block [ord::get_db_block]
set summary $report_dir/9_eco_route.txt
file delete $summary

# The incremental global route leaves wires with diagonal steps at off-grid
# pins (macro and port pins) of the nets that it routed, and the detailed
# router stopped on them (DRT-1010) whenever only the touched nets were
# routed again (eco_r12). Every signal wire was removed by
# flow/eco_route_trunk.tcl, which routed the trunk again, the guides of the
# global route stay, and the rest of the design is routed again from them.
# The clock nets keep their non-default rule.

set_kit_routing
filler_placement $filler_cells
check_placement
global_connect

# trunk of flow/eco_route_trunk.tcl held
clear_access_points
write_figure $summary trunk_nets_held [hold_trunk]
set leaf_nets {}
foreach net [clock_tree_nets] {
  if {![$net isSpecial]} {
    lappend leaf_nets $net
  }
}

proc route {} {
  detailed_route -output_drc $::report_dir/9_eco_drc.rpt -verbose 1
  stop_on_open_clock_nets $::leaf_nets "after a main pass"
}

proc antenna_count {} {
  utl::teeStringBegin
  check_antennas -report_file $::report_dir/9_eco_antennas.rpt
  set text [utl::teeStringEnd]
  if {[regexp {Found (\d+) net violations} $text -> count]} {
    return $count
  }
  error "antennas: no count of net violations in the check's report"
}

route

# A diode needs a free site, so the fillers make room for each round.
set round 0
set antennas [antenna_count]
while {$antennas && $round < 3} {
  remove_fillers
  repair_antennas $diode_cell -iterations 1 -ratio_margin 10
  filler_placement $filler_cells
  global_connect
  route
  set antennas [antenna_count]
  incr round
}
write_figure $summary antenna_rounds $round
write_figure $summary antenna_nets $antennas
release_trunk
stop_on_open_clock_nets [clock_tree_nets] "at the end of the route"

set markers 0
if {[file exists $report_dir/9_eco_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $report_dir/9_eco_drc.rpt]]
}
write_figure $summary drc_markers $markers

set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
write_figure $summary unrouted_nets [llength $open]

# Extraction orders the wires again and drops the router's minimum-area
# patches, which left 9,706 Min Area items in sign-off's routing check of
# route_r25, so the database is written before it.
write_db $out_dir/9_eco.odb

set spef_dir $out_dir/parasitics_eco_routed
file mkdir $spef_dir
extract_routed $corner_roles $spef_dir
report_eco_slacks $summary eco_routed
report_cell_count $report_dir/9_eco_route_cells.txt
puts [exec cat $report_dir/9_eco.txt]
puts [exec cat $summary]
