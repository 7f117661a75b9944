source flow/common.tcl
source flow/backend_common.tcl
source flow/trunk.tcl

read_db $out_dir/9_eco_repair.odb
set block [ord::get_db_block]
set summary $report_dir/9_eco_route_trunk.txt
file delete $summary

# Every signal wire goes, as in flow/eco_route.tcl, and the trunk is routed
# again first.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
write_figure $summary eco_wires_removed $removed

set_kit_routing
filler_placement $filler_cells
check_placement
global_connect

route_trunk $report_dir/9_eco_route_trunk_drc.rpt $report_dir/9_eco_route_trunk_antennas.rpt $summary
set markers 0
if {[file exists $report_dir/9_eco_route_trunk_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $report_dir/9_eco_route_trunk_drc.rpt]]
}
write_figure $summary drc_markers $markers
puts [exec cat $summary]

remove_fillers
write_db $out_dir/9_eco_trunk.odb
