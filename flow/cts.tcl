source flow/common.tcl
source flow/backend_common.tcl

read_db $out_dir/6_dplace.odb
read_corner_libs
read_checked_constraints slow $func_sdc
set_kit_rc $corner_roles
set_backend_routing
set block [ord::get_db_block]
set summary $report_dir/7_cts.txt
file delete $summary

proc macro_box {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $name.* [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "cts: no macro $name"
}

proc port_x {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "cts: no port $name"
  }
  return [[$bterm getBBox] xCenter]
}

# Trunk cells and the clock gate are fixed in the row under a point, in the
# row's orientation, so that later legalization works around them.
proc place_fixed {inst x y} {
  set master [$inst getMaster]
  set site [dbu 0.48]
  set core [$::block getCoreArea]
  set left [expr {($x - [$master getWidth] / 2 - [$core xMin]) / $site * $site + [$core xMin]}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $left >= [$box xMin] && $left + [$master getWidth] <= [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "cts: no row at [microns $x] [microns $y] for [$inst getName]"
}

proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  place_fixed $inst $x $y
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc median_x {items} {
  set ordered [lsort -integer -index 0 $items]
  return [lindex $ordered [expr {[llength $ordered] / 2}] 0]
}

# trunk geometry
set row_s_top [[macro_box u_wbuf_lo] yMax]
set row_m1_bottom [[macro_box u_rbuf_lo] yMin]
set row_m1_top [[macro_box u_rbuf_lo] yMax]
set row_m2_top [[macro_box u_cword_0] yMax]
set row_n_bottom [[macro_box u_cword_1] yMin]
set spine_x [expr {([[macro_box u_rbuf_par] xMax] + [[macro_box u_rbuf_hi] xMin]) / 2}]
set rib_y(a) [expr {($row_s_top + $row_m1_bottom) / 2}]
set rib_y(b) [expr {($row_m2_top + $row_n_bottom) / 2}]
set top_row_y [expr {[[$block getCoreArea] yMax] - [dbu 3.78] / 2}]

# clock gate at its enable pin
set gate [$block findInst u_clock_divider.u_gate.u_cell]
if {$gate eq "NULL"} {
  error "cts: no clock gate u_clock_divider.u_gate.u_cell"
}
place_fixed $gate [port_x reg_clk_en] [expr {$top_row_y - [dbu 3.78]}]

# The gate drives a buffer beside it, because its own output is too weak for
# the net down to the register clock tree, which the tree builder roots at
# the centre of its sinks.
set gate_net [[$gate findITerm GCLK] getNet]
set gated [clock_net clock_gated]
foreach iterm [$gate_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    $iterm disconnect
    $iterm connect $gated
  }
}
clock_buffer clock_gate_buffer sg13g2_buf_16 [port_x reg_clk_en] [expr {$top_row_y - 2 * [dbu 3.78]}] $gate_net $gated

# Sinks are sorted into arms, west and east of the spine in bands A and B.
# Rows S and M1 and the pin strip hang on band A, rows M2 and N on band B.
set clock_port_net [[$block findBTerm clk] getNet]
$clock_port_net setSigType CLOCK
set arms {a_west a_east b_west b_east}
foreach arm $arms {
  set registers($arm) {}
  set macros($arm) {}
}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm getInst] eq $gate} continue
  lassign [$iterm getAvgXY] found x y
  set arm [expr {$y < $row_m1_top ? "a" : "b"}]_[expr {$x < $spine_x ? "west" : "east"}]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macros($arm) [list $x $iterm]
  } else {
    lappend registers($arm) [list $x $iterm]
  }
}

# Register taps hold equal shares, so that the trees under them have the same
# depth. An arm drives at most eight taps, the kit's fanout limit, one of them
# kept for the arm's macros, which get a tap of their own because the tree
# builder would otherwise add a level above the registers of a mixed tap.
set largest 0
foreach arm $arms {
  set largest [expr {max($largest, [llength $registers($arm)])}]
}
set share [expr {max(1, int(ceil($largest / 7.0)))}]
write_figure $summary registers_per_tap $share

# root and spine
# The root buffer stands with its input pin under the clock pin.
set spine [clock_net clock_spine]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set input_offset [expr {[[[$root_master findMTerm A] getBBox] xCenter] - [$root_master getWidth] / 2}]
clock_buffer clock_root_buffer sg13g2_buf_16 [expr {[port_x clk] - $input_offset}] $top_row_y $clock_port_net $spine
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $spine

proc hang {sinks tap} {
  foreach item $sinks {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $tap
  }
}

set tap_nets {}
foreach arm $arms {
  set band [string index $arm 0]
  set rib [clock_net clock_rib_$arm]
  set side [expr {[string match *west $arm] ? -1 : 1}]
  clock_buffer clock_rib_${arm}_buffer sg13g2_buf_16 [expr {$spine_x + $side * [dbu 20]}] $rib_y($band) $spine $rib

  set ordered [lsort -integer -index 0 $registers($arm)]
  set total [llength $ordered]
  set count [expr {int(ceil(double($total) / $share))}]
  for {set index 0} {$index < $count} {incr index} {
    set group [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set tap [clock_net clock_tap_${arm}_$index]
    clock_buffer clock_tap_${arm}_${index}_buffer sg13g2_buf_8 [median_x $group] $rib_y($band) $rib $tap
    hang $group $tap
    lappend tap_nets [$tap getName]
    write_figure $summary "tap_${arm}_$index" [llength $group]
  }

  if {[llength $macros($arm)]} {
    set tap [clock_net clock_tap_${arm}_macros]
    clock_buffer clock_tap_${arm}_macros_buffer sg13g2_buf_8 [median_x $macros($arm)] \
      [expr {$rib_y($band) + [dbu 3.78]}] $rib $tap
    hang $macros($arm) $tap
    lappend tap_nets [$tap getName]
    write_figure $summary "tap_${arm}_macros" [llength $macros($arm)]
  }
}
global_connect
detailed_placement

# tree under the taps and the gate
set_dont_use $repair_dont_use
clock_tree_synthesis -clk_nets [concat $tap_nets clock_gated] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets -dont_use_dummy_load
detailed_placement

# A net that drives registers beside clock buffers would be neither trunk
# nor leaf, so its registers get a buffer of their own.
set split 0
foreach net [clock_tree_nets] {
  set sinks {}
  set cells 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
    if {[clock_sink $iterm]} {
      lappend sinks $pin
    } else {
      incr cells
    }
  }
  if {$cells && [llength $sinks]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $sinks \
      -buffer_name clock_split_buffer_$split -net_name clock_split_$split
    incr split
  }
}
write_figure $summary split_nets $split
detailed_placement

# early leaves for the hit selects
# The hit-select registers of the check cache choose the check word on
# every read-return path, and 92 of the worst setup paths of route_r27's
# global route start at hold_hit[1] (-0.49 ns). Their tap in band B clocks
# them about 0.4 ns after the read-return registers in band A capture. Each
# gets a leaf buffer of its own, driven from three levels above its leaf,
# so that it launches about when those registers capture. Their inputs
# have over 3 ns of setup slack to give.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set early 0
foreach inst [$block getInsts] {
  if {![string match {u_check_cache.hold_hit*} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < 3} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match clock_tap_* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set leaf [clock_net clock_early_$early]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_early_buffer_$early]
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $clock_pin disconnect
  $clock_pin connect $leaf
  write_figure $summary "early_[$inst getName]" "[$net getName], $level levels up"
  incr early
}
if {$early != 2} {
  error "cts: $early hit-select registers found, two expected"
}
global_connect
detailed_placement

# The kit's fanout limit of eight holds on the clock too. The tree builder
# skips the buffers of short H-tree levels and then drives more from one
# buffer, which the buffer distance of 100 um avoids here.
set crowded {}
set tree [clock_tree_nets]
foreach net $tree {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [expr {![$iterm isOutputSignal]}]
  }
  if {$loads > 8} {
    lappend crowded "[$net getName] ($loads)"
  }
}
if {[llength $crowded]} {
  error "cts: [llength $crowded] clock nets drive more than eight loads, first [lindex $crowded 0]"
}
write_figure $summary clock_nets [llength $tree]

# trunk rule
set trunk [assign_trunk_rule]
write_figure $summary trunk_nets [llength $trunk]

# timing with the built tree
reread_constraints $func_sdc
estimate_parasitics -placement
report_slacks $summary tree
report_clock_skew -digits 3 > $report_dir/7_cts_skew.rpt

# repair
repair_timing -setup -setup_margin 0.0 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
detailed_placement
check_placement -verbose -report_file_name $report_dir/7_cts_placement.rpt

estimate_parasitics -placement
report_slacks $summary repaired
report_clock_skew -digits 3 >> $report_dir/7_cts_skew.rpt
report_cell_count $report_dir/7_cts_cells.txt
puts [exec cat $summary]

write_db $out_dir/7_1_func.odb
