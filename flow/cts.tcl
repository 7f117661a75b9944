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
# A trunk cell that would land on one placed before it moves east by whole
# sites, since both are fixed and legalization cannot part them.
set fixed_spans {}
proc place_fixed {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set site [dbu 0.48]
  set core [$::block getCoreArea]
  set left [expr {($x - $width / 2 - [$core xMin]) / $site * $site + [$core xMin]}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $::fixed_spans {
        lassign $span bottom low high
        if {$bottom == [$box yMin] && $left < $high && $left + $width > $low} {
          set left $high
          set moved 1
        }
      }
    }
    if {$left >= [$box xMin] && $left + $width <= [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      lappend ::fixed_spans [list [$box yMin] $left [expr {$left + $width}]]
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
set gate [$block findInst $register_clock_gate]
if {$gate eq "NULL"} {
  error "cts: no clock gate $register_clock_gate"
}
place_fixed $gate [port_x reg_clk_en] [expr {$top_row_y - [dbu 3.78]}]

# odb refuses to move the clock pin of a gate marked dont_touch, so the mark
# is lifted here.
set leaf_gates [leaf_gates]
set touched_gates {}
foreach inst $leaf_gates {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend touched_gates $inst
  }
}
write_figure $summary leaf_gates [llength $leaf_gates]

# gate clones
# The placer spreads a lane's flops by their data, up to 850 um apart, and
# the gate cell reaches the clock transition limit at about 65 fF. Flops
# are split into clusters of at most 120 um half perimeter, cut at the
# widest gap along the longer side, and every cluster after the first gets
# a copy of the gate on the same clock, enable and test enable nets. Each
# gate then stands at the centre of its cluster.
proc cluster_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_cluster {items limit {once 0}} {
  if {[llength $items] < 2 || [cluster_span $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -integer -index $axis $items]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [expr {[lindex $ordered $index $axis] - [lindex $ordered [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$once} {
    return [list [lrange $ordered 0 [expr {$cut - 1}]] [lrange $ordered $cut end]]
  }
  return [concat [split_cluster [lrange $ordered 0 [expr {$cut - 1}]] $limit] \
    [split_cluster [lrange $ordered $cut end] $limit]]
}

proc centre_gate {inst items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

set clones 0
set cloned_gates 0
proc clone_gate {inst original items} {
  global block clones touched_gates next_copy
  set copy [incr next_copy($original)]
  set clone [odb::dbInst_create $block [$inst getMaster] [$original getName]_clone_$copy]
  set net [odb::dbNet_create $block [[[$original findITerm GCLK] getNet] getName]_clone_$copy]
  $net setSigType CLOCK
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  centre_gate $clone $items
  lappend touched_gates $clone
  incr clones
  return $clone
}

proc gate_items {inst} {
  set items {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  return $items
}

foreach inst $leaf_gates {
  set origin($inst) $inst
  set next_copy($inst) 0
  set output [[$inst findITerm GCLK] getNet]
  set items {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  set clusters [split_cluster $items [dbu 120]]
  centre_gate $inst [lindex $clusters 0]
  if {[llength $clusters] < 2} continue
  incr cloned_gates
  foreach cluster [lrange $clusters 1 end] {
    set clone [clone_gate $inst $inst $cluster]
    set origin($clone) $inst
  }
}

# The gate cell has one drive strength, and sign-off holds every register
# clock pin to 150 ps at the typical corner. On route_r30's routed nets the
# typical transition behind a gate stayed under 128 ps wherever the
# placement estimate of the net's capacitance (slow corner) was under 25 fF,
# and reached 256 ps at 55 fF, with the estimate within 3% of extraction at
# the median. Legalization and the tree added up to 1.4 fF to a 25 fF
# estimate (run cts_r31), so a gate whose estimated load is over 22 fF is
# split again at the widest gap of its registers until none is.
set gate_cap_limit 22e-15
proc net_capacitance {net} {
  return [[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max]
}
# Clock nets get no estimate while their clock is ideal, so the clocks are
# propagated for this step only.
set_propagated_clock [all_clocks]
# The gates in the order of their names: the keys of origin are the
# handles' addresses, whose order changes from run to run, and the order of
# the splits names the copies and sets the order of instances in the
# database, which the tree builder follows.
proc gates_by_name {} {
  global origin
  return [lmap pair [lsort -index 0 [lmap inst [array names origin] {list [$inst getName] $inst}]] {lindex $pair 1}]
}
set cap_splits 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set heavy {}
  foreach inst [gates_by_name] {
    set items [gate_items $inst]
    if {[llength $items] > 1 && [net_capacitance [[$inst findITerm GCLK] getNet]] > $gate_cap_limit} {
      lappend heavy $inst
    }
  }
  if {![llength $heavy]} break
  foreach inst $heavy {
    set items [gate_items $inst]
    set halves [split_cluster $items 0 1]
    centre_gate $inst [lindex $halves 0]
    set clone [clone_gate $inst $origin($inst) [lindex $halves 1]]
    set origin($clone) $origin($inst)
    incr cap_splits
  }
}
estimate_parasitics -placement
set heavy 0
set largest 0.0
foreach inst [array names origin] {
  set capacitance [net_capacitance [[$inst findITerm GCLK] getNet]]
  set largest [expr {max($largest, $capacitance)}]
  if {$capacitance > $gate_cap_limit} {
    incr heavy
  }
}
unset_propagated_clock [all_clocks]
write_figure $summary gate_capacitance_splits $cap_splits
write_figure $summary gate_capacitance_max_ff [format %.1f [expr {$largest * 1e15}]]
if {$heavy} {
  error "cts: $heavy gates still drive over [expr {$gate_cap_limit * 1e15}] fF after six rounds"
}
write_figure $summary cloned_gates $cloned_gates
write_figure $summary gate_clones $clones
detailed_placement
set leaf_gates [leaf_gates]
write_figure $summary leaf_gates_with_clones [llength $leaf_gates]

proc gated_registers {inst} {
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    incr count [expr {![$iterm isOutputSignal]}]
  }
  return $count
}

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
    lappend macros($arm) [list $x $iterm 1]
  } elseif {[leaf_gate [$iterm getInst]]} {
    lappend registers($arm) [list $x $iterm [gated_registers [$iterm getInst]]]
  } else {
    lappend registers($arm) [list $x $iterm 1]
  }
}

# Register taps hold equal shares, so that the trees under them have the same
# depth. A gate counts as the registers behind it. An arm drives at most eight
# taps, the kit's fanout limit, one of them kept for the arm's macros, which
# get a tap of their own because the tree builder would otherwise add a level
# above the registers of a mixed tap.
proc weight {items} {
  set total 0
  foreach item $items {
    incr total [lindex $item 2]
  }
  return $total
}

set largest 0
foreach arm $arms {
  set largest [expr {max($largest, [weight $registers($arm)])}]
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
set register_tap_nets {}
foreach arm $arms {
  set band [string index $arm 0]
  set rib [clock_net clock_rib_$arm]
  set side [expr {[string match *west $arm] ? -1 : 1}]
  clock_buffer clock_rib_${arm}_buffer sg13g2_buf_16 [expr {$spine_x + $side * [dbu 20]}] $rib_y($band) $spine $rib

  set ordered [lsort -integer -index 0 $registers($arm)]
  set total [weight $ordered]
  set count [expr {int(ceil(double($total) / $share))}]
  set groups {}
  set group {}
  set held 0
  foreach item $ordered {
    lappend group $item
    incr held [lindex $item 2]
    if {$held * $count >= ([llength $groups] + 1) * $total} {
      lappend groups $group
      set group {}
    }
  }
  if {[llength $group]} {
    lappend groups $group
  }
  set index 0
  foreach group $groups {
    set tap [clock_net clock_tap_${arm}_$index]
    clock_buffer clock_tap_${arm}_${index}_buffer sg13g2_buf_8 [median_x $group] $rib_y($band) $rib $tap
    hang $group $tap
    lappend tap_nets [$tap getName]
    lappend register_tap_nets [$tap getName]
    write_figure $summary "tap_${arm}_$index" [weight $group]
    incr index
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
# The tree builder would hang the gates below leaf buffers of their own, a
# level deeper than the leaves of the free registers, so the gates sit out
# the first pass, which builds the leaves of the free registers.
foreach inst $leaf_gates {
  set gate_root($inst) [[$inst findITerm CLK] getNet]
  [$inst findITerm CLK] disconnect
}
set_dont_use $repair_dont_use
clock_tree_synthesis -clk_nets [concat $tap_nets clock_gated] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets -dont_use_dummy_load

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

# Every register tree keeps its leaf buffers, and the buffers above them go.
# A leaf buffer is one whose output drives registers.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_sink $iterm]} {
      return 1
    }
  }
  return 0
}

set rebuilt [concat $register_tap_nets clock_gated]
set leaves {}
foreach name $rebuilt {
  set pending [list [$block findNet $name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_sink $iterm]} {
        error "cts: [$inst getName] left on [$net getName] by the first pass"
      }
      set output [[$inst findITerm X] getNet]
      if {[leaf_net $output]} {
        lappend leaves [list $inst $name]
        continue
      }
      lappend pending $output
    }
  }
}
foreach item $leaves {
  [[lindex $item 0] findITerm A] disconnect
}
set upper {}
set upper_nets {}
foreach name $rebuilt {
  set pending [list [$block findNet $name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      lappend upper $inst
      lappend upper_nets [[$inst findITerm X] getNet]
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
foreach inst $upper {
  odb::dbInst_destroy $inst
}
foreach net $upper_nets {
  odb::dbNet_destroy $net
}
write_figure $summary free_leaves [llength $leaves]
write_figure $summary first_pass_buffers_removed [llength $upper]

# The second pass names its buffers and nets after the tap nets again, so
# the leaf buffers kept from this pass are renamed first. A name that the
# tree builder then makes a second time gives no instance and crashes it.
set renamed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  $inst rename clock_leaf_buffer_$renamed
  if {$output ne "NULL" && [string match clknet_* [$output getName]]} {
    $output rename clock_leaf_$renamed
  }
  incr renamed
}
write_figure $summary leaf_buffers_renamed $renamed

# The tree above the leaves is built in a session of its own, because a
# second clock_tree_synthesis in one session stops in its characterization
# (CTS-0065). Each leaf buffer and each gate stands in that pass as a flop
# at its place, so that gates and leaf buffers come out at the same depth
# under nets of at most eight loads. A property on the stand-in names the
# pin that it holds the place of and the net that it hangs on.
set proxy_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set proxies 0
foreach item [concat $leaves [lmap inst $leaf_gates {list $inst [$gate_root($inst) getName]}]] {
  lassign $item inst root
  set pin [expr {[leaf_gate $inst] ? "CLK" : "A"}]
  set proxy [odb::dbInst_create $block $proxy_master clock_leaf_proxy_$proxies]
  lassign [$inst getLocation] x y
  $proxy setLocation $x $y
  $proxy setPlacementStatus PLACED
  [$proxy findITerm CLK] connect [$block findNet $root]
  odb::dbStringProperty_create $proxy stand_in [list [$inst getName] $pin $root]
  incr proxies
}
# The bank gates keep no dont_touch mark after the tree. Repair must be
# able to buffer their enable nets, which fan out to the clones, and the kit
# has one size of the cell, so nothing can be swapped for it.


write_db $out_dir/7_0_leaves.odb
