source flow/common.tcl
source flow/backend_common.tcl
source flow/trunk.tcl

read_db $out_dir/8_groute.odb
set summary $report_dir/9_1_droute_trunk.txt
file delete $summary
set_kit_routing

filler_placement $filler_cells
check_placement
global_connect

route_trunk $report_dir/9_1_droute_trunk_drc.rpt $report_dir/9_1_droute_trunk_antennas.rpt $summary
set markers 0
if {[file exists $report_dir/9_1_droute_trunk_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $report_dir/9_1_droute_trunk_drc.rpt]]
}
write_figure $summary drc_markers $markers
puts [exec cat $summary]

# The main pass places its own fillers.
remove_fillers
write_db $out_dir/9_1_trunk.odb
