source flow/common.tcl

read_db $out_dir/9_eco_fix.odb

check_placement -verbose -report_file_name $report_dir/10_final_placement.rpt
check_antennas -report_file $report_dir/10_final_antennas.rpt
report_cell_count $report_dir/10_final_cells.txt
report_design_area

write_db $out_dir/final.odb
write_def $out_dir/final.def
