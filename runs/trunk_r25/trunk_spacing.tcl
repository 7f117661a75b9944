# spacing of the trunk wires on Metal4 and Metal5, from the drawn shapes
source flow/common.tcl
source flow/backend_common.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set trunk_layers {Metal4 Metal5}
set rule_spacing [dbu 0.42]
set wide [dbu 0.39]
set long_run [dbu 1.0]
set bucket [dbu 2.0]

proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [$via getBoxes]
}

# wire and via shapes of a net on the trunk layers
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [via_boxes $shape] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $::trunk_layers} continue
          lappend rects [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $::trunk_layers} continue
      lappend rects [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

set trunk {}
foreach net [trunk_nets] {
  dict set trunk [$net getName] 1
}

# every shape into buckets of 2 um
set shapes {}
set buckets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  foreach rect [wire_rects $net] {
    lassign $rect layer x1 y1 x2 y2
    set index [llength $shapes]
    lappend shapes [list $name {*}$rect]
    for {set i [expr {($x1 - $rule_spacing) / $bucket}]} {$i <= ($x2 + $rule_spacing) / $bucket} {incr i} {
      for {set j [expr {($y1 - $rule_spacing) / $bucket}]} {$j <= ($y2 + $rule_spacing) / $bucket} {incr j} {
        dict lappend buckets "$layer $i $j" $index
      }
    }
  }
}

set counts {short 0 drc 0 rule_other 0 rule_trunk 0}
set examples {}
set seen [dict create]
set closest {}
set index 0
foreach item $shapes {
  lassign $item name layer ax1 ay1 ax2 ay2
  set own $index
  incr index
  if {![dict exists $trunk $name]} continue
  for {set i [expr {$ax1 / $bucket}]} {$i <= $ax2 / $bucket} {incr i} {
    for {set j [expr {$ay1 / $bucket}]} {$j <= $ay2 / $bucket} {incr j} {
      if {![dict exists $buckets "$layer $i $j"]} continue
      foreach other [dict get $buckets "$layer $i $j"] {
        lassign [lindex $shapes $other] other_name - bx1 by1 bx2 by2
        if {$other_name eq $name} continue
        set pair [expr {$own < $other ? "$own $other" : "$other $own"}]
        if {[dict exists $seen $pair]} continue
        dict set seen $pair 1
        set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
        set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
        if {$dx > 0 && $dy > 0} {
          set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
          set run 0
        } else {
          set gap [expr {max($dx, $dy)}]
          set run [expr {$dx > 0 ? min($ay2, $by2) - max($ay1, $by1) : min($ax2, $bx2) - max($ax1, $bx1)}]
        }
        if {$closest eq "" || $gap < $closest} {
          set closest $gap
        }
        if {$gap >= $rule_spacing} continue
        set width [expr {max(min($ax2 - $ax1, $ay2 - $ay1), min($bx2 - $bx1, $by2 - $by1))}]
        set minimum [expr {$width >= $wide && $run >= $long_run ? [dbu 0.24] : [dbu 0.21]}]
        set place "$layer $name / $other_name at ([microns $ax1], [microns $ay1]) gap [microns [expr {round($gap)}]]"
        if {$dx == 0 && $dy == 0} {
          dict incr counts short
          lappend examples "short $place"
        } elseif {$gap < $minimum} {
          dict incr counts drc
          lappend examples "spacing $place"
        } elseif {[dict exists $trunk $other_name]} {
          dict incr counts rule_trunk
        } else {
          dict incr counts rule_other
        }
      }
    }
  }
}
foreach line [lrange $examples 0 19] {
  puts $line
}
puts "pairs within 2 um: [dict size $seen], closest [microns [expr {round($closest)}]] um"
puts "trunk_spacing: [llength $shapes] shapes on Metal4 and Metal5, shorts [dict get $counts short],\
below the layer spacing [dict get $counts drc], below 0.42 um to other nets [dict get $counts rule_other],\
below 0.42 um between trunk nets [dict get $counts rule_trunk]"
