source flow/common.tcl
source flow/backend_common.tcl

# One corner and one mode a session. The functional model keeps the name
# ${design}_ROLE.lib, the shift model is ${design}_shift_ROLE.lib.
set role $::env(ROLE)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/spef $views_dir/lib
set corner [string map {sg13g2_stdcell_ {}} [file rootname [file tail $cell_lib($role)]]]
set view [expr {$mode eq "func" ? $role : "${mode}_$role"}]
set library ${design}_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set spef $views_dir/spef/${design}_$role.spef
set lib $views_dir/lib/${design}_$view.lib
set tolerance 0.002

read_db $::env(CHECKPOINT)
read_kit_libs $role

# parasitics
# The functional session of a corner extracts them and writes the corner's
# SPEF, and the shift session reads that SPEF. SPEF names another file to
# read (a check case reads the slow one). VIEWS_PARASITICS=placement
# estimates them from placement for a database without routing; such
# views are for developing this script, not for the chip.
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extracted"}]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  read_spef $spef
} elseif {$mode ne "func"} {
  read_spef $spef
} elseif {$parasitics eq "placement"} {
  set_kit_rc $role
  estimate_parasitics -placement -spef_file $spef
  read_spef $spef
} elseif {$parasitics eq "extracted"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    error "views: $::env(CHECKPOINT) has no routing to extract"
  }
  # The kit's rules are nominal, so the typical corner takes them unscaled.
  dict set rc_scale typical 1.0
  extract_routed $role $views_dir/spef
  file rename -force $views_dir/spef/$role.spef $spef
} else {
  error "views: VIEWS_PARASITICS is extracted or placement, not $parasitics"
}

# constraints
# The clock port keeps no driving cell in this session, because
# write_timing_model would count that cell into every arc of the model, and
# at the chip clk is driven by the chip's own tree.
rename set_driving_cell set_driving_cell_as_signed_off
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    set_driving_cell_as_signed_off {*}[lrange $args 0 end-1] $kept
  }
}

# The register clock in the model
# write_timing_model makes arcs only against a clock that enters at a port.
# reg_clk is generated at the clock gate's output, so the functional models
# up to views_r25 had no arc for the 106 axi_ ports. In this session a clock
# generated inside the block from a port's clock is not created: its master
# passes the gate and reaches the same registers through the same cells, and
# a port budget against the generated clock counts from the master. The
# master's stop at the generated clock's loads, which only hands those loads
# to the generated clock, is left out. The model holds no period, and the
# chip gives the axi_ paths their two core cycles (doc/integration.rst,
# Register clock). The SDC views keep reg_clk as signed off.
set merged_clocks {}
rename create_generated_clock create_generated_clock_as_signed_off
proc create_generated_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set sources {}
  foreach source [lindex $args [expr {[lsearch -exact $args -source] + 1}]] {
    lappend sources [get_full_name $source]
  }
  set masters {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] in $sources && [llength [get_ports -quiet [get_full_name $source]]]} {
        lappend masters [get_full_name $clock]
      }
    }
  }
  if {[llength $masters] != 1} {
    return [create_generated_clock_as_signed_off {*}$args]
  }
  set pins {}
  foreach pin [lindex $args end] {
    lappend pins [get_full_name $pin]
  }
  dict set ::merged_clocks $name [dict create master [lindex $masters 0] pins $pins stop 0]
}

proc merged_loads {name} {
  set loads {}
  foreach pin [dict get $::merged_clocks $name pins] {
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
      lappend loads [get_full_name $load]
    }
  }
  return [lsort $loads]
}

rename set_sense set_sense_as_signed_off
proc set_sense {args} {
  set at [lsearch -exact $args -clocks]
  if {"-stop_propagation" in $args && $at >= 0} {
    set clocks {}
    foreach clock [lindex $args [expr {$at + 1}]] {
      lappend clocks [get_full_name $clock]
    }
    set pins {}
    foreach pin [lindex $args end] {
      lappend pins [get_full_name $pin]
    }
    dict for {name merged} $::merged_clocks {
      if {$clocks eq [list [dict get $merged master]] && [lsort $pins] eq [merged_loads $name]} {
        dict set ::merged_clocks $name stop [llength $pins]
        return
      }
    }
  }
  return [set_sense_as_signed_off {*}$args]
}

rename sta::get_clock_error sta::get_clock_error_as_signed_off
proc sta::get_clock_error {arg_name arg} {
  if {[dict exists $::merged_clocks $arg]} {
    set arg [dict get $::merged_clocks $arg master]
  }
  return [sta::get_clock_error_as_signed_off $arg_name $arg]
}

# A check case (tests/cases/views_*.tcl) runs here, with the session's
# commands in place and before the constraints are read.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

read_built_constraints $role $sdc
dict for {name merged} $merged_clocks {
  puts "views: $name taken as [dict get $merged master] from [dict get $merged pins], stop on [dict get $merged stop] pins left out"
}

# A load set after the SPEF is timed wrongly until the SPEF is read again.
read_spef $spef

# The model's clock is the one clock that enters at a port: core_clk in
# function, scan_clk in shift.
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
      lappend port_clocks $clock
      set clock_port [get_full_name $source]
    }
  }
}
if {[llength $port_clocks] != 1} {
  error "views: [llength $port_clocks] clocks at ports, the model takes one"
}
set model_clock [lindex $port_clocks 0]

set model $report_dir/11_views_${view}_model.lib
write_timing_model -library_name $library -cell_name $design $model

# Measuring the model's arcs
# write_timing_model sets the constraints' derates, port delays and port
# loads aside while it builds the model, so its arcs carry no derate. Each
# arc is measured again below the way the model measures it, with and
# without the grade's derates, and the model gets the difference. The
# underated figures must match the model, which shows that the same paths
# were measured.
set_load 0 [all_outputs]
read_spef $spef

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc core_ends {ends} {
  set kept {}
  foreach end $ends {
    if {[$end is_output_delay] || [$end is_unconstrained]} continue
    if {[$end target_clk] ne $::model_clock} continue
    lappend kept $end
  }
  return $kept
}

proc start_arrival {end} {
  return [get_property [lindex [get_property $end points] 0] arrival]
}

# Setup and hold margin of a port against the clock pin, as write_timing_model
# takes it: the largest over the port's endpoints of data delay less capture
# latency plus the check (setup), or capture latency less data delay plus
# the check (hold). Path delay ends are not ranked by slack, so every one of
# them is measured.
proc check_margin {port edge side} {
  set ends [find_timing_paths -${edge}_from $port -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_path_delay]} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      break
    }
  }
  set ends [core_ends $ends]
  set worst ""
  foreach end $ends {
    set data [expr {[ns [$end data_arrival_time]] - [start_arrival $end]}]
    set latency [ns [$end target_clk_delay]]
    set check [ns [$end margin]]
    set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

# Latest arrival at an output from the model's clock, and the delay of the cell
# that drives the port.
proc output_delay {port edge} {
  set worst ""
  set driver ""
  foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
    if {[get_property $end startpoint_clock] ne $::model_clock} continue
    set arrival [ns [$end data_arrival_time]]
    if {$worst ne "" && $arrival <= $worst} continue
    set worst $arrival
    set points [get_property $end points]
    set driver 0.0
    for {set i [expr {[llength $points] - 1}]} {$i > 0} {incr i -1} {
      set pin [get_property [lindex $points $i] pin]
      if {[get_property $pin is_port]} continue
      if {[get_property $pin direction] eq "output"} {
        set driver [expr {[get_property [lindex $points $i] arrival] \
          - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
        break
      }
    }
  }
  return [list $worst $driver]
}

proc clock_latency {} {
  set figures {}
  set edge_times [list rise 0.0 fall [ns [lindex [$::model_clock waveform] 1]]]
  foreach edge {rise fall} {
    set late {}
    set early {}
    foreach pin [all_registers -clock [get_full_name $::model_clock] -clock_pins] {
      set time [get_property $pin arrival_max_$edge]
      if {[string is double -strict $time]} {
        lappend late [expr {$time - [dict get $edge_times $edge]}]
      }
      set time [get_property $pin arrival_min_$edge]
      if {[string is double -strict $time]} {
        lappend early [expr {$time - [dict get $edge_times $edge]}]
      }
    }
    dict set figures max_clock_tree_path $edge [tcl::mathfunc::max {*}$late]
    dict set figures min_clock_tree_path $edge [tcl::mathfunc::min {*}$early]
  }
  return $figures
}

proc measure_arcs {} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach side {max min} type {setup_rising hold_rising} {
      foreach edge {rise fall} {
        set margin [check_margin $port $edge $side]
        if {$margin ne ""} {
          dict set figures $name $type $edge $margin
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      lassign [output_delay $port $edge] delay driver
      if {$delay ne ""} {
        dict set figures $name rising_edge $edge $delay
        dict set figures $name driver $edge $driver
      }
    }
  }
  dict set figures $::clock_port [clock_latency]
  return $figures
}

set derated [measure_arcs]
foreach early_late {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $early_late $kind 1.0
  }
}
set underated [measure_arcs]

proc total_capacitance {net} {
  utl::redirectStringBegin
  report_net -digits 6 $net
  set text [utl::redirectStringEnd]
  if {![regexp {Total capacitance:\s+(\S+)} $text -> capacitance]} {
    error "views: no capacitance for net $net"
  }
  return $capacitance
}

proc interpolate {axis values x} {
  for {set i 1} {$i < [llength $axis] - 1} {incr i} {
    if {$x <= [lindex $axis $i]} break
  }
  set x0 [lindex $axis [expr {$i - 1}]]
  set x1 [lindex $axis $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc figure {figures keys} {
  if {![dict exists $figures {*}$keys]} {
    error "views: the model has an arc that was not measured: $keys"
  }
  return [dict get $figures {*}$keys]
}

proc number_list {text} {
  return [split [string map {" " ""} $text] ,]
}

# Rewriting the model
# Check and clock tree arcs take the difference of the measured figures.
# Output tables are shifted to the derated arrival at the port's own load,
# and their slope follows the derate of the cell that drives the port.
# The supply pins become pg_pins.
set summary [open $report_dir/11_views_$view.txt w]
puts $summary [format "%-28s %-20s %-5s %10s %10s %10s" pin arc edge model measured derated]
set mismatches {}
set measured_arcs 0
set arcs {}
set lines {}
set pin ""
set type ""
set edge ""
set axis {}
set channel [open $model r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
    lappend lines $line
    lappend lines "  voltage_map (VDD, $voltage);"
    lappend lines "  voltage_map (VSS, 0.0);"
    continue
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
    set type ""
    if {$pin in {VDD VSS}} {
      lappend lines "${indent}pg_pin(\"$pin\") \{"
      lappend lines "$indent  pg_type : [expr {$pin eq "VDD" ? "primary_power" : "primary_ground"}];"
      lappend lines "$indent  voltage_name : \"$pin\";"
      lappend lines "$indent\}"
      while {[gets $channel line] >= 0 && ![regexp {^\s*\}} $line]} {}
      continue
    }
  }
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  if {[regexp {^\s*(?:cell_(rise|fall)|(rise|fall)_constraint)\(} $line -> cell_edge check_edge]} {
    set edge "$cell_edge$check_edge"
  }
  if {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
    set axis [number_list $index]
  }
  if {$edge eq "" || ![regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent text rest]} {
    lappend lines $line
    continue
  }
  set values [number_list $text]
  set keys [list $pin $type $edge]
  if {$type eq "rising_edge"} {
    set load [total_capacitance $pin]
    set model_value [interpolate $axis $values $load]
    set measured [figure $underated $keys]
    set delay [figure $derated $keys]
    set driver [figure $underated [list $pin driver $edge]]
    set scale 1.0
    if {$driver > 1e-4} {
      set scale [expr {[figure $derated [list $pin driver $edge]] / $driver}]
    }
    set shifted {}
    foreach value $values {
      lappend shifted [expr {$delay + $scale * ($value - $measured)}]
    }
    set values $shifted
    set new [interpolate $axis $values $load]
  } else {
    set model_value [lindex $values 0]
    set measured [figure $underated $keys]
    set new [expr {$model_value + [figure $derated $keys] - $measured}]
    set values [list $new]
  }
  incr measured_arcs
  dict set arcs $pin 1
  puts $summary [format "%-28s %-20s %-5s %10.5f %10.5f %10.5f" $pin $type $edge $model_value $measured $new]
  if {abs($model_value - $measured) > $tolerance} {
    lappend mismatches "$keys: model [format %.5f $model_value], measured [format %.5f $measured]"
  }
  set formatted {}
  foreach value $values {
    lappend formatted [format %.5f $value]
  }
  lappend lines "$indent[format {values("%s")} [join $formatted ,]]$rest"
  set edge ""
}
close $channel
close $summary
file delete $model

# A port that the timer times against the clock must have its arcs in the
# model.
dict for {name figures} $derated {
  if {$name ne $clock_port && ![dict exists $arcs $name]} {
    lappend mismatches "$name: timed against $clock_port, but without an arc in the model"
  }
}

if {[llength $mismatches]} {
  error "views: [llength $mismatches] problems in $measured_arcs tables (tolerance $tolerance ns), first: [lindex $mismatches 0]"
}

set channel [open $lib w]
puts $channel [join $lines \n]
close $channel

# Checking the view
# The view must read back in a timer of its own, since this session already
# holds a library of that name, and hold every signal port of the block once
# with its direction, and the two supply pins.
set readback $report_dir/11_views_${view}_readback.tcl
set channel [open $readback w]
puts $channel "read_liberty $lib"
puts $channel "puts \"cells \[llength \[get_lib_cells -quiet $library/$design\]\]\""
close $channel
if {[catch {exec sta -no_init -exit $readback 2>@1} text] || ![regexp {cells 1\s*$} $text]
    || [regexp -nocase {warning|error} $text]} {
  file delete $lib
  error "views: $lib does not read back: $text"
}
file delete $readback
set directions {}
set supplies {}
set current ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> current]} continue
  if {[regexp {^\s*pg_pin\("([^"]+)"\)} $line -> name]} {
    lappend supplies $name
  }
  if {$current ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    dict set directions $current $direction
    set current ""
  }
}
set problems {}
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set expected [string tolower [$bterm getIoType]]
  if {![dict exists $directions $name]} {
    lappend problems "$name missing"
  } elseif {[dict get $directions $name] ne $expected} {
    lappend problems "$name is [dict get $directions $name], not $expected"
  }
}
if {[dict size $directions] != $ports} {
  lappend problems "[dict size $directions] pins for $ports ports"
}
if {[lsort $supplies] ne {VDD VSS}} {
  lappend problems "supply pins $supplies"
}
if {[llength $problems]} {
  file delete $lib
  error "views: $lib: [llength $problems] problems, first: [lindex $problems 0]"
}

# Ports without an arc
# Every signal port must have its arcs in the model of its mode. A port
# without one passes only when it is constant in the mode, by the
# constraints' case analysis or by its driver (the session's logic value),
# or when it is an input that no cell of the block reads.
set port_objects {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set port_objects [get_full_name $port] $port
}
set exempt {}
set bare {}
foreach name [dict keys $directions] {
  if {[dict exists $arcs $name]} continue
  set pin [sta::get_port_pin [dict get $port_objects $name]]
  set value [sta::pin_sim_logic_value $pin]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {[sta::pin_case_logic_value $pin] in {0 1}} {
    lappend exempt "$name: $value by case analysis"
  } elseif {$value in {0 1}} {
    lappend exempt "$name: $value, driven constant"
  } elseif {[dict get $directions $name] eq "input" && ($net eq "NULL" || ![llength [$net getITerms]])} {
    lappend exempt "$name: read by no cell"
  } else {
    lappend bare $name
  }
}
set channel [open $report_dir/11_views_$view.txt a]
puts $channel "\nports without an arc, constant or unread in $mode: [llength $exempt]"
puts $channel [join $exempt \n]
puts $channel "\nports without an arc, neither: [llength $bare]"
puts $channel [join $bare \n]
close $channel
if {[llength $bare]} {
  file delete $lib
  error "views: $lib: [llength $bare] signal ports without an arc, neither constant nor unread in $mode, first: [lindex $bare 0]"
}
puts "views: $lib, $measured_arcs tables derated, [dict size $arcs] of $ports ports with arcs,\
  [llength $exempt] without: [join $exempt {; }]"
