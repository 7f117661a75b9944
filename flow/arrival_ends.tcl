# The registers that set the ends of the register skew: the five earliest
# and the five latest clock arrivals of each clock at one corner, on the
# routed database with the flow's extraction from its routed timing, each
# with the cell that drives its clock pin.
source flow/common.tcl
source flow/backend_common.tcl
set role $::env(ROLE)
read_db $::env(CHECKPOINT)
read_kit_libs $role
read_built_constraints $role constraints/func.sdc
set spef $out_dir/parasitics_func/$role.spef
if {![file exists $spef]} {
  error "arrival_ends: no extraction $spef; run make route first"
}
read_spef $spef
set out [open $::env(ARRIVALS) w]
foreach clock {core_clk reg_clk} {
  set rows {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
      error "arrival_ends: no arrival at [get_full_name $pin]"
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set source [expr {$driver eq "NULL" ? "none" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    lappend rows [list $time [$inst getName] $source]
  }
  if {[llength $rows] < 10} {
    error "arrival_ends: [llength $rows] registers on $clock"
  }
  set rows [lsort -real -index 0 $rows]
  foreach {label part} [list earliest [lrange $rows 0 4] latest [lrange $rows end-4 end]] {
    foreach row $part {
      lassign $row time name source
      puts $out [format "%s\t%s\t%s\t%.3f\t%s\t%s" $clock $role $label $time $name $source]
    }
  }
}
close $out
puts [exec cat $::env(ARRIVALS)]
