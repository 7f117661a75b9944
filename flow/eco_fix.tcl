source flow/common.tcl
source flow/backend_common.tcl
source flow/eco_common.tcl
source flow/trunk.tcl
source flow/pin_names.tcl
source flow/macro_diodes.tcl

read_db $out_dir/9_eco_clean.odb
read_corner_libs
read_built_constraints slow $func_sdc
set_kit_rc $corner_roles
set_kit_routing
set block [ord::get_db_block]
set summary $report_dir/9_eco_fix.txt
file delete $summary
set_dont_use $repair_dont_use

# The reroute of the whole design leaves a few pins over the slew limits
# (four at the slow corner on one net and a macro pin at the fast one in
# route_r28), which flow/eco_fix_find.tcl lists. Their drivers are sized up on the routed design, and a driver
# that has no larger size gets a buffer beside the pin. Only the nets on
# the changed cells are routed again.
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

set drivers [dict create]
set channel [open $report_dir/9_eco_fix_pins.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set drivers [lindex $line 0] [lindex $line 1]
}
close $channel
write_figure $summary drivers [dict size $drivers]

set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [inst_state $inst]
}

remove_fillers
set_backend_routing
layer_adjustments
global_route -start_incremental
set resized 0
set buffered 0
dict for {name loads} $drivers {
  set inst [$block findInst $name]
  set larger [larger_size [[$inst getMaster] getName]]
  if {$larger ne ""} {
    replace_cell $name $larger
    incr resized
    puts "eco_fix: $name to $larger"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  foreach pin [lsort -unique $loads] {
    set load [pin_iterm $pin]
    if {$load eq "NULL"} {
      error "eco_fix: $pin is not a cell pin"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pin $load] \
      -buffer_name eco_fix_buffer_$buffered -net_name eco_fix_net_$buffered
    set buffer ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne "sg13g2_buf_8" || [dict exists $before [$buffer getName]]} {
      error "eco_fix: no new buffer before $pin"
    }
    set box [$load getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "eco_fix: buffer [$buffer getName] before $pin on [$net getName]"
    incr buffered
  }
}
write_figure $summary cells_resized $resized
write_figure $summary buffers_added $buffered
place_macro_diodes $summary macro_diodes

# changed cells legalised with the others locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
  if {[dict get $before [$inst getName]] eq [inst_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [inst_state $inst]} continue
  if {[[$inst getMaster] isFiller]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
# Nets whose route breaks a rule that the router's own check misses are
# named in flow/eco_fix_nets.txt and routed again here. The stage stops on
# a name that the database does not hold.
set channel [open flow/eco_fix_nets.txt]
set named 0
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set name [lindex [split $line] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_fix: flow/eco_fix_nets.txt names $name, which the database does not hold"
  }
  dict set touched $name $net
  puts "eco_fix: $name routed again"
  incr named
}
close $channel
write_figure $summary named_nets_rerouted $named

# No trunk net may change. A leaf net (one with a register or macro clock
# pin on it) is routed like any signal net by the main pass, so it may be
# routed again here when a flip-flop on it is resized (release 1.2's clean
# build: a scan flip-flop driving an output buffer, behind a bank gate).
set trunk [dict create]
foreach net [trunk_nets] {
  dict set trunk [$net getName] 1
}
set leaf_nets 0
foreach net [clock_tree_nets] {
  if {![dict exists $touched [$net getName]]} continue
  if {[dict exists $trunk [$net getName]]} {
    error "eco_fix: trunk net [$net getName] touched"
  }
  puts "eco_fix: clock leaf net [$net getName] routed again"
  incr leaf_nets
}
write_figure $summary clock_leaf_nets_rerouted $leaf_nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
routed_with_congestion $report_dir/9_eco_fix_congestion.rpt -end_incremental -allow_congestion
write_figure $summary nets_rerouted [dict size $touched]
set_kit_routing
filler_placement $filler_cells
check_placement
global_connect

# The trunk is FIXED with its blockages for this pass, as in
# flow/eco_clean.tcl, and must come out as it went in.
set keep_out [ord::microns_to_dbu $trunk_keep_out]
set layers [trunk_rule_layers]
set held {}
set blockages {}
foreach net [trunk_nets] {
  set wire [$net getWire]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set rects {}
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        foreach box [[$shape getTechVia] getBoxes] {
          lappend rects [list [$box getTechLayer] [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
        }
      } else {
        lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach rect $rects {
        lassign $rect layer x1 y1 x2 y2
        if {[$layer getName] ni $layers} continue
        lappend blockages [odb::dbObstruction_create $block $layer \
          [expr {$x1 - $keep_out}] [expr {$y1 - $keep_out}] [expr {$x2 + $keep_out}] [expr {$y2 + $keep_out}]]
      }
    }
  }
  set ops [wire_ops $wire]
  lappend held [list $net $ops]
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set pending {}
  foreach op $ops {
    switch [lindex $op 0] {
      path { set pending [list [lindex $op 1] {}] }
      rule { lset pending 1 [lindex $op 1] }
      point {
        if {[llength $pending]} {
          lassign $pending layer rule
          if {$rule eq ""} {
            $encoder newPath $layer FIXED
          } else {
            $encoder newPath $layer FIXED $rule
          }
          set pending {}
        }
        $encoder addPoint {*}[lrange $op 1 end]
      }
      tech_via { $encoder addTechVia [lindex $op 1] }
      rect { $encoder addRect {*}[lrange $op 1 end] }
    }
  }
  $encoder end
}

clear_access_points
detailed_route -output_drc $report_dir/9_eco_fix_drc.rpt -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach item $held {
  lassign $item net ops
  if {[$net getWire] eq "NULL" || [wire_ops [$net getWire]] ne $ops} {
    error "eco_fix: the router changed the trunk wire of [$net getName]"
  }
  odb::dbWire_destroy [$net getWire]
  write_wire $net $ops
}
stop_on_open_clock_nets [clock_tree_nets] "after the fix"

set markers 0
if {[file exists $report_dir/9_eco_fix_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $report_dir/9_eco_fix_drc.rpt]]
}
write_figure $summary drc_markers $markers
write_figure $summary antenna_nets [trunk_antenna_count $report_dir/9_eco_fix_antennas.rpt]
write_db $out_dir/9_eco_fix.odb

set fixed_dir $out_dir/parasitics_fixed
file mkdir $fixed_dir
extract_routed $corner_roles $fixed_dir
report_eco_slacks $summary fixed
foreach scene $corner_roles {
  write_figure $summary slew_pins_$scene [llength [violating_pins -max_slew $scene]]
}
puts [exec cat $summary]
