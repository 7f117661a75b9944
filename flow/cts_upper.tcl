source flow/common.tcl
source flow/backend_common.tcl

read_db $out_dir/7_0_leaves.odb
read_corner_libs
# Registers behind the leaf buffers have no clock until the stand-ins are
# replaced, so check_setup is left to the constraints read after the tree.
read_kit_sdc slow $func_sdc
set_kit_rc $corner_roles
set_backend_routing
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set summary $report_dir/7_cts.txt

# tree above the leaves and the gates
set proxies {}
set rebuilt {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst stand_in]
  if {$property eq "NULL"} continue
  lassign [$property getValue] name pin root
  lappend proxies [list $inst [[$block findInst $name] findITerm $pin] $root]
  if {$root ni $rebuilt} {
    lappend rebuilt $root
  }
}
if {![llength $proxies]} {
  error "cts: no leaf stand-ins in $out_dir/7_0_leaves.odb"
}
# At a buffer distance of 100 or 120 um the tree builder skipped the buffers
# of short levels above the 2,142 stand-ins and drove 16 loads from one net.
clock_tree_synthesis -clk_nets $rebuilt -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 80 -apply_ndr none -repair_clock_nets -dont_use_dummy_load

set leaf_gates [leaf_gates]
set leaves {}
set gates_by_domain {}
foreach item $proxies {
  lassign $item proxy pin root
  set net [[$proxy findITerm CLK] getNet]
  [$proxy findITerm CLK] disconnect
  odb::dbInst_destroy $proxy
  $pin connect $net
  set domain [expr {$root eq "clock_gated" ? "reg" : "core"}]
  if {[leaf_gate [$pin getInst]]} {
    dict lappend gates_by_domain $domain [$pin getInst]
  } else {
    lappend leaves [list [$pin getInst] $domain]
  }
}
foreach inst $leaf_gates {
  set property [odb::dbBoolProperty_find $inst dont_touch_lifted]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
    $inst setDoNotTouch 1
  }
}
write_figure $summary stand_ins [llength $proxies]
global_connect
detailed_placement

estimate_parasitics -placement

# leaf sizes
# The gate's clock-to-output delay follows sg13g2_buf_1's under the same
# load, about 40 ps later at the slow corner, while the tree builder puts
# sg13g2_buf_8 at the leaves, which is 0.15 to 0.2 ns faster. Each free leaf
# buffer gets the size whose registers arrive nearest the mean arrival of the
# gated registers of its clock, among the sizes that keep the transition at
# its registers within 0.115 ns. That bound is on the placement estimate at
# the slow corner, which on route_r30 came within 24% of the routed
# transition at the typical corner (median 1.00), against sign-off's 150 ps
# there; sg13g2_buf_1 leaves with 8 registers reached 241 ps.
# The estimate of a net is dropped when its driver changes master and is
# made again only for the whole design, so each size is timed on all free
# leaves at once, as the delay from the leaf's input to its latest register.
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc leaf_sinks {inst pin} {
  set arrival 0.0
  set slew 0.0
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set arrival [expr {max($arrival, [get_property [pin_of $iterm] arrival_max_rise])}]
    set slew [expr {max($slew, [get_property [pin_of $iterm] slew_max_rise])}]
  }
  return [list $arrival $slew]
}

proc input_arrival {inst} {
  return [get_property [pin_of [$inst findITerm A]] arrival_max_rise]
}

proc gated_mean {gates} {
  set total 0.0
  foreach inst $gates {
    set total [expr {$total + [lindex [leaf_sinks $inst GCLK] 0]}]
  }
  return [expr {$total / [llength $gates]}]
}

set leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_slew_limit 0.115
set parent_slew_limit 0.35
foreach item $leaves {
  set built([lindex $item 0]) [[[lindex $item 0] getMaster] getName]
}
foreach size $leaf_sizes {
  foreach item $leaves {
    [lindex $item 0] swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  foreach item $leaves {
    set inst [lindex $item 0]
    lassign [leaf_sinks $inst X] arrival slew
    set leaf_delay($inst,$size) [list [expr {$arrival - [input_arrival $inst]}] $slew]
  }
}

proc size_leaves {round} {
  global gates_by_domain leaves leaf_delay leaf_sizes leaf_slew_limit summary built
  foreach domain [dict keys $gates_by_domain] {
    set target($domain) [gated_mean [dict get $gates_by_domain $domain]]
    write_figure $summary "leaf_target_${domain}_${round}_ns" [format %.3f $target($domain)]
  }
  set choice {}
  foreach item $leaves {
    lassign $item inst domain
    if {![info exists target($domain)]} {
      lappend choice [list $inst $built($inst)]
      continue
    }
    set start [input_arrival $inst]
    set best [list sg13g2_buf_8 [expr {abs($start + [lindex $leaf_delay($inst,sg13g2_buf_8) 0] - $target($domain))}]]
    foreach size $leaf_sizes {
      lassign $leaf_delay($inst,$size) delay slew
      set miss [expr {abs($start + $delay - $target($domain))}]
      if {$slew <= $leaf_slew_limit && $miss < [lindex $best 1]} {
        set best [list $size $miss]
      }
    }
    lappend choice [list $inst [lindex $best 0]]
  }
  foreach item $choice {
    [lindex $item 0] swapMaster [[ord::get_db] findMaster [lindex $item 1]]
  }
  estimate_parasitics -placement
}
size_leaves 0

# The tree builder leaves the subtrees above the leaves some 0.3 ns apart.
# The buffers that drive the leaves and gates are sized in the same way, so
# that the mean arrival of the registers below each comes nearest the mean
# of its clock, and the leaves are sized once more on the new arrivals.
set parents [dict create]
foreach item $leaves {
  lassign $item inst domain
  dict set parents [[[[$inst findITerm A] getNet] getFirstOutput] getInst] $domain
}
dict for {domain gates} $gates_by_domain {
  foreach inst $gates {
    dict set parents [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] $domain
  }
}
foreach inst [dict keys $parents] {
  if {![string match clkbuf_* [$inst getName]]} {
    dict unset parents $inst
  }
}

proc subtree_mean {inst} {
  set total 0.0
  set count 0
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set child [$load getInst]
    set output [expr {[leaf_gate $child] ? "GCLK" : "X"}]
    foreach iterm [[[$child findITerm $output] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set total [expr {$total + [get_property [pin_of $iterm] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set parent_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
dict for {inst domain} $parents {
  set original($inst) [[$inst getMaster] getName]
}
foreach domain [lsort -unique [dict values $parents]] {
  set total 0.0
  set count 0
  dict for {inst owner} $parents {
    if {$owner ne $domain} continue
    set mean [subtree_mean $inst]
    if {$mean eq ""} continue
    set total [expr {$total + $mean}]
    incr count
  }
  set parent_target($domain) [expr {$total / $count}]
  write_figure $summary "parent_target_${domain}_ns" [format %.3f $parent_target($domain)]
}
foreach size $parent_sizes {
  dict for {inst domain} $parents {
    $inst swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  dict for {inst domain} $parents {
    set mean [subtree_mean $inst]
    lassign [leaf_sinks $inst X] arrival slew
    set parent_delay($inst,$size) [list [expr {$mean eq "" ? 0.0 : $mean - [input_arrival $inst]}] $slew]
  }
}
dict for {inst domain} $parents {
  set start [input_arrival $inst]
  set best [list $original($inst) ""]
  foreach size $parent_sizes {
    lassign $parent_delay($inst,$size) delay slew
    set miss [expr {abs($start + $delay - $parent_target($domain))}]
    if {$slew <= $parent_slew_limit && ([lindex $best 1] eq "" || $miss < [lindex $best 1])} {
      set best [list $size $miss]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}
estimate_parasitics -placement
size_leaves 1

set sizes [dict create]
dict for {inst domain} $parents {
  dict incr sizes [[$inst getMaster] getName]
}
write_figure $summary leaf_driver_sizes [lsort -stride 2 $sizes]
set sizes [dict create]
foreach item $leaves {
  dict incr sizes [[[lindex $item 0] getMaster] getName]
}
write_figure $summary free_leaf_sizes [lsort -stride 2 $sizes]
# Releases 1.0 and 1.1 hung the two hit-select registers on early leaves.
# With the gates under their capacitance bound the tree stage's setup slack
# was the same with and without them, and they set the minimum register
# latency, so release 1.2 has none (run cts_r31).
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
write_figure $summary leaf_nets [expr {[llength $tree] - [llength $trunk]}]

# Every gate must drive registers alone, and hang on a trunk net beside leaf
# buffers.
set gate_inputs {}
set gate_outputs 0
foreach inst $leaf_gates {
  set output [[$inst findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && ![clock_sink $iterm]} {
      error "cts: gate [$inst getName] drives [[$iterm getInst] getName]"
    }
  }
  set input [[$inst findITerm CLK] getNet]
  if {$input eq "NULL" || $input ni $trunk} {
    error "cts: gate [$inst getName] is not on a trunk net"
  }
  dict set gate_inputs [$input getName] 1
  incr gate_outputs
}
write_figure $summary gate_leaf_nets $gate_outputs
write_figure $summary gate_trunk_nets [dict size $gate_inputs]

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
