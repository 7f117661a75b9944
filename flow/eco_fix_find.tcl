source flow/common.tcl
source flow/backend_common.tcl
source flow/eco_common.tcl
source flow/trunk.tcl
source flow/pin_names.tcl

read_db $out_dir/9_eco_clean.odb
read_corner_libs
read_built_constraints slow $func_sdc
set_kit_rc $corner_roles
set_kit_routing
set block [ord::get_db_block]
set_dont_use $repair_dont_use

# Extraction orders the wires again and drops the router's minimum-area
# patches (route_r25), so the violating pins are found in a session of
# their own and flow/eco_fix.tcl changes a database that was never
# extracted.
# The reroute of the whole design leaves a few pins over the slew limits
# (four at the slow corner on one net and a macro pin at the fast one in
# route_r28). Their drivers are sized up on the routed design, and a driver
# that has no larger size gets a buffer beside the pin. Only the nets on
# the changed cells are routed again.
set spef_dir $out_dir/parasitics_fix
file mkdir $spef_dir
extract_routed $corner_roles $spef_dir

# violating pins, and the driver of each
set drivers [dict create]
set pins 0
foreach scene $corner_roles {
  foreach check {-max_slew -max_capacitance} {
    foreach pin [violating_pins $check $scene] {
      incr pins
      set iterm [pin_iterm $pin]
      if {$iterm eq "NULL"} {
        error "eco_fix: $pin over its limit at $scene is not a cell pin"
      }
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set name [[$candidate getInst] getName]
          if {$candidate ne $iterm} {
            dict lappend drivers $name $pin
          } elseif {![dict exists $drivers $name]} {
            dict set drivers $name {}
          }
        }
      }
    }
  }
}

set channel [open $report_dir/9_eco_fix_pins.txt w]
dict for {name loads} $drivers {
  puts $channel [list $name $loads]
}
close $channel
puts "eco_fix_find: $pins pins over their limits, [dict size $drivers] drivers"
