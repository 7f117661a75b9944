source flow/common.tcl

read_db $out_dir/3_spares.odb
read_kit_libs slow
read_checked_constraints slow $func_sdc
set_kit_rc
set_kit_routing
set_dont_use $repair_dont_use

# Cells fill 55% of the free rows after the floorplan, so 0.6 is the
# lowest target density that leaves the placer room. The timing-driven
# passes keep their repairs and raise it as cells are added.
global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
report_cell_count $report_dir/4_gplace_cells.txt
report_worst_slack -max
report_tns

write_db $out_dir/4_gplace.odb
