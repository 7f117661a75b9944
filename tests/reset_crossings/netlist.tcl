package require json

# reset-crossing view: the RTL flattened to word-level cells, without
# optimization, so that every register keeps its own reset pin
source tech/kit.tcl
yosys -import

read_liberty -lib $cell_lib(slow)
foreach master $sram_masters {
  read_liberty -lib [sram_lib $master slow]
}

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set sources [lmap file [dict get $design files] {string map [list rtl/ $::env(RTL_DIR)/] $file}]
read_slang --top [dict get $design top] -G REQ_ENTRIES=$::env(REQ_ENTRIES) {*}$sources
hierarchy -check -top [dict get $design top]
yosys proc
flatten

# functional mode: scan pins low, so that the resets come from the synchronizers
set top [dict get $design top]
delete -port $top/scan_mode $top/scan_en
yosys cd $top
connect -set scan_mode 1'b0
connect -set scan_en 1'b0
yosys cd ..
opt_expr -mux_undef
opt_clean
write_json $::env(OUT_JSON)
