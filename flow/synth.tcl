yosys -import

package require json

source tech/kit.tcl

set design_json $::env(DESIGN_JSON)
set design [json::json2dict [exec cat $design_json]]
set top [dict get $design top]
set source_dir [file dirname $design_json]
set netlist $::env(NETLIST)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# The unit statistics for the floorplan come from a second elaboration that
# keeps the hierarchy. It runs beside this one, which it leaves untouched.
set units_log $::env(OUT_DIR)/logs/1_synth_units.log
file mkdir [file dirname $units_log]
set units_run [open "|yosys -q -l $units_log -c flow/synth_units.tcl > /dev/null 2>@1" w]

# libraries as black boxes
read_liberty -lib $cell_lib(slow)
foreach master $sram_masters {
  read_liberty -lib [sram_lib $master slow]
}

# rtl
set sources {}
foreach name [dict get $design files] {
  lappend sources [file join $source_dir $name]
}
read_slang --keep-hierarchy --top $top -G REQ_ENTRIES=$::env(REQ_ENTRIES) {*}$sources

# The reset synchronizers stay modules of their own until mapping is done.
# Flattened first, two first stages on one clock and pin are equal cells
# and merge into one that feeds both second stages, which sign-off's
# crossing check refuses.
hierarchy -check -top $top
setattr -mod -set keep_hierarchy 1 iecc_reset_sync* iecc_reset_seen*
synth -top $top -flatten -noabc
opt -purge

# Keep register names for equivalence and scan, one flop a bit.
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) -dont_use sg13g2_dfrbpq_* -dont_use sg13g2_sdf* \
  -dont_use sg13g2_dl* {*}$dont_use_args
opt

# Every flop becomes the scan flop now with SCE and SCD tied low, because
# scan replacement crashes on this kit once the power grid exists. The scan
# stage stitches the chains after global placement.
techmap -map flow/scan_flop_map.v
setundef -zero

# logic for delay
regexp {set core_period ([0-9.]+)} [exec cat constraints/func.sdc] -> core_period
set period_ps [expr {round($core_period * 1000)}]
set constraints $report_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
set abc_script $report_dir/abc.script
set channel [open $abc_script w]
puts $channel "strash\ndch\nmap -D $period_ps\ntopo\nbuffer -c\nupsize -c -D $period_ps\ndnsize -c -D $period_ps\nstime -p"
close $channel
abc -liberty $cell_lib(slow) {*}$dont_use_args -dont_use sg13g2_tie* \
  -script $abc_script -constr $constraints -D $period_ps

setattr -mod -unset keep_hierarchy iecc_reset_sync* iecc_reset_seen*
flatten
hierarchy -top $top
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $report_dir/1_synth_check.txt check
check -assert -mapped
set stat_libs [list -liberty $cell_lib(slow)]
foreach master $sram_masters {
  lappend stat_libs -liberty [sram_lib $master slow]
}
tee -o $report_dir/1_synth_stat.txt stat {*}$stat_libs

tee -q -o $report_dir/1_synth_stat.json stat -json -liberty $cell_lib(slow)

# Cells are counted without buffers and ties, which placement redoes.
set stats [lindex [dict values [dict get [json::json2dict [exec cat $report_dir/1_synth_stat.json]] modules]] 0]
set counts [dict create cells 0 buffers 0 ties 0 flops 0 macros 0]
dict for {name count} [dict get $stats num_cells_by_type] {
  switch -glob $name {
    RM_* { dict incr counts macros $count; continue }
    sg13g2_buf_* { dict incr counts buffers $count }
    sg13g2_tie* { dict incr counts ties $count }
    sg13g2_sdf* { dict incr counts flops $count }
  }
  dict incr counts cells $count
}
set channel [open $report_dir/1_synth_cells.txt w]
dict for {key value} $counts {
  puts $channel [format "%-22s %d" $key $value]
}
puts $channel [format "%-22s %d" cells_without_buffers [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $channel [format "%-22s %.1f" cell_area_um2 [dict get $stats area]]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $netlist

# unit statistics
if {[catch {close $units_run}]} {
  error "synth: the unit statistics failed, see $units_log"
}
