source flow/common.tcl
source flow/backend_common.tcl
source flow/eco_common.tcl
source flow/pin_names.tcl
source flow/macro_diodes.tcl

read_db $out_dir/9_droute.odb
read_corner_libs
read_built_constraints slow $func_sdc
set_kit_rc $corner_roles
set_kit_routing
set block [ord::get_db_block]
set summary $report_dir/9_eco.txt
file delete $summary
set_dont_use $repair_dont_use

set spef_dir $out_dir/parasitics_eco
file mkdir $spef_dir

# Nets that the repair creates are not in the SPEF and take the global
# route's estimate. read_spef with -corner alone starts a new set of
# parasitics and drops those estimates, leaving the new nets with no wire
# at all, so the SPEF is read by name into the corner's own set.
# A net that a new buffer splits keeps its name on one side, but its SPEF
# names pins that it no longer has, and reading it leaves the net with no
# wire. Such nets are taken out of the SPEF and keep the estimate too.
# Names are compared without their escapes, which differ between the
# database and the SPEF (u_wbuf_hi.b_read_data\[0\] against
# u_wbuf_hi\.b_read_data\[0\]).
proc split_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lrange [dict get $before $name] 1 2] eq [lrange [inst_state $inst] 1 2]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [string map {\\ ""} [$net getName]] 1
      }
    }
  }
  return $nets
}

proc write_repair_spef {nets} {
  foreach role $::corner_roles {
    set source [open $::spef_dir/$role.spef]
    set target [open $::spef_dir/${role}_repair.spef w]
    set names [dict create]
    set skip 0
    while {[gets $source line] >= 0} {
      if {$skip} {
        if {[string match {[*]END*} $line]} {
          set skip 0
        }
        continue
      }
      if {[string match {[*]D_NET *} $line]} {
        set key [lindex [split $line] 1]
        if {[dict exists $names $key] && [dict exists $nets [dict get $names $key]]} {
          set skip 1
          continue
        }
      } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
        dict set names $key [string map {\\ ""} $name]
      }
      puts $target $line
    }
    close $source
    close $target
  }
}

proc read_spef_over {} {
  write_repair_spef [split_nets $::before]
  foreach role $::corner_roles {
    read_spef -name $role -corner $role $::spef_dir/${role}_repair.spef
  }
}

proc annotate {} {
  estimate_parasitics -global_routing
  read_spef_over
}

# drivers with no parasitics, or with some of their loads missing from them
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  set counts {}
  foreach pattern {{Found (\d+) unannotated} {Found (\d+) partially}} {
    set count 0
    regexp $pattern $text -> count
    lappend counts $count
  }
  return $counts
}

# sizes of each cell by the stem of its name, without the dont-use cells
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || $name in $repair_dont_use} continue
    if {[regexp {^(.*)_(\d+)$} $name -> stem size]} {
      dict lappend sizes $stem [list $size $name]
    }
  }
}

proc larger_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> stem size] || ![dict exists $::sizes $stem]} {
    return ""
  }
  foreach candidate [lsort -integer -index 0 [dict get $::sizes $stem]] {
    lassign $candidate candidate_size name
    if {$candidate_size > $size} {
      return $name
    }
  }
  return ""
}

# driving pin of each net with a slew or capacitance violation at either
# corner, by net name; a port that drives is given as NULL
proc violating_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach scene $::corner_roles {
    foreach check {-max_slew -max_capacitance} {
      foreach pin [violating_pins $check $scene] {
        set iterm [pin_iterm $pin]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        } else {
          set bterm [$block findBTerm $pin]
          if {$bterm eq "NULL"} {
            error "eco: $pin over its limit at $scene is neither a cell pin nor a port"
          }
          set net [$bterm getNet]
        }
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
            break
          }
        }
        dict set nets [$net getName] $driver
      }
    }
  }
  return $nets
}

# One size up a pass for the driver of every violating net, until a pass
# changes nothing.
proc size_drivers {file figure} {
  set resized 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    dict for {net driver} [violating_nets] {
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set larger [larger_size [[$inst getMaster] getName]]
      if {$larger ne "" && [replace_cell [$inst getName] $larger]} {
        incr changed
      }
    }
    incr resized $changed
    if {!$changed} break
  }
  write_figure $file $figure $resized
}

# Violating nets whose driver is a port, a macro or a logic cell at its
# largest size get a buffer. A buffer or inverter at its largest size is
# left, since a buffer after it would drive the same wire.
proc unsized_nets {} {
  set nets {}
  dict for {net driver} [violating_nets] {
    if {$driver ne "NULL"} {
      set master [[$driver getInst] getMaster]
      if {[larger_size [$master getName]] ne "" || [buffer_cell [$master getName]]
          || [string match sg13g2_inv_* [$master getName]]} continue
    }
    lappend nets $net
  }
  return $nets
}

# A buffer at the driving pin takes over the net, so the driver sees only
# the stub to the buffer. It goes to the pin, not to the cell's origin,
# since an SRAM output pin lies up to 700 um from its macro's origin. It
# starts at buf_4, and the next sizing pass takes it further up.
proc buffer_nets {file figure nets} {
  set block [ord::get_db_block]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    set location ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        set location [list [microns [$box xCenter]] [microns [$box yCenter]]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set location [list [microns [$box xCenter]] [microns [$box yCenter]]]
      }
    }
    if {$location eq ""} continue
    insert_buffer -net $name -buffer_cell sg13g2_buf_4 -location $location -buffer_name eco_buffer
    incr count
  }
  write_figure $file $figure $count
}

# A repair buffer that placement left far from a driver with no larger size
# gives that driver the long wire, as on the worst path of route_r24 (an
# sg13g2_o21ai_1 at 0.77 ns of slew into a buffer 180 um away). Such a
# buffer goes next to its driver, so the buffer drives the wire instead.
proc pull_buffers {file figure} {
  set block [ord::get_db_block]
  set pulled 0
  set seen [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 4 \
    -slack_max $::setup_margin -sort_by_slack]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set driver [$block findITerm [get_full_name $pin]]
      if {$driver eq "NULL"} continue
      set master [[$driver getInst] getMaster]
      set name [$master getName]
      if {[$master isBlock] || [register_cell $name] || [buffer_cell $name]
          || [larger_size $name] ne ""} continue
      set net [$driver getNet]
      if {[dict exists $seen [$net getName]] || [llength [$net getBTerms]]} continue
      dict set seen [$net getName] 1
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} continue
      set load [lindex $loads 0]
      set buffer [$load getInst]
      if {![buffer_cell [[$buffer getMaster] getName]] || [$buffer isFixed]} continue
      set from [$driver getBBox]
      set to [$load getBBox]
      set distance [expr {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])}]
      if {$distance < [dbu $::pull_distance]} continue
      lassign [$buffer getLocation] x y
      set pin_offset [expr {[$to xCenter] - $x}]
      lassign [[$driver getInst] getLocation] driver_x driver_y
      $buffer setLocation [expr {[$from xCenter] - $pin_offset}] $driver_y
      $buffer setPlacementStatus PLACED
      incr pulled
    }
  }
  write_figure $file $figure $pulled
}
set pull_distance 15

# Cells that the repair left alone are locked while the others are
# legalised, so that their guides and wires stay where they are.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] eq [inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

extract_routed $corner_roles $spef_dir
report_eco_slacks $summary routed
lassign [unannotated_drivers] bare partial
write_figure $summary routed_unannotated_drivers $bare
write_figure $summary routed_partial_drivers $partial

# cells before repair
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [inst_state $inst]
}

# A full global route first gives every net a guide for the detailed route
# of the whole design. The incremental session on a database just read
# routed only the changed nets, and the detailed router then stopped on
# straight pin-to-guide links (DRT-1010).
remove_fillers
set_backend_routing
layer_adjustments
set text [routed_with_congestion $report_dir/9_eco_congestion.rpt -allow_congestion]
set dropped [regexp -all {GRT-0273} $text]
write_figure $summary eco_rules_dropped $dropped
if {$dropped} {
  error "eco: the router dropped the rule of $dropped nets (GRT-0273)"
}

# Sizing keeps the extracted parasitics of a net, since its wires stay.
# repair_timing on a routed design replaces the parasitics of every net
# that it touches with the global route's estimate, which reads low against
# the extraction, so the SPEF is read back after it and the drivers of slew
# and capacitance violations are sized once more. Setup repair only sizes
# without pin swaps, which would leave the SPEF of a net naming the other
# pin. Its rebuffering stopped on a net of the incremental session
# (RSZ-0074) and its buffer removal crashed (eco_r20).
# The whole reroute after the repair lost 0.18 ns of worst slack against
# the estimate (route_r25), so setup is repaired with that much to spare.
set setup_margin 0.18
foreach round {1 2 3} {
  global_route -start_incremental
  size_drivers $summary eco_round${round}_sized
  repair_timing -setup -setup_margin $setup_margin -max_utilization 70 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_size_down -skip_pin_swap
  repair_timing -hold -hold_margin 0.0 -max_utilization 70
  read_spef_over
  pull_buffers $summary eco_round${round}_pulled
  size_drivers $summary eco_round${round}_sized_after_repair
  buffer_nets $summary eco_round${round}_buffers [unsized_nets]
  place_macro_diodes $summary eco_round${round}_macro_diodes
  legalize_changed $before
  global_connect
  routed_with_congestion $report_dir/9_eco_congestion_round${round}.rpt -end_incremental -allow_congestion
  annotate
  lassign [unannotated_drivers] bare partial
  write_figure $summary eco_round${round}_unannotated_drivers $bare
  write_figure $summary eco_round${round}_partial_drivers $partial
  report_eco_slacks $summary eco_round${round}
}

report_cell_changes $summary $before

set channel [open $report_dir/9_eco_left.txt w]
foreach scene $::corner_roles {
  foreach check {-max_slew -max_capacitance} {
    foreach pin [violating_pins $check $scene] {
      puts $channel "$scene $check $pin"
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match eco_buffer* [$inst getName]]} {
    set input [[$inst findITerm A] getNet]
    set driver "port"
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      }
    }
    puts $channel "buffer [$inst getName] [[$inst getMaster] getName] after $driver"
  }
}
close $channel
report_cell_count $report_dir/9_eco_cells.txt
puts [exec cat $summary]

write_db $out_dir/9_eco_repair.odb
