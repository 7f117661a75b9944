# pins of every clock tree net joined by its own wires and vias
source flow/common.tcl
source flow/backend_common.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc net_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set vias 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        incr vias
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] {} $vias]
        }
        continue
      }
      lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {} 0]
    }
  }
  return $rects
}

# pin boxes on the layers of the master pin
proc pin_rects {net} {
  set rects {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          dict set layers [$layer getName] 1
        }
      }
    }
    foreach layer [dict keys $layers] {
      lappend rects [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$iterm getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
  return $rects
}

proc find {parents item} {
  upvar $parents parent
  while {$parent($item) != $item} {
    set parent($item) $parent($parent($item))
    set item $parent($item)
  }
  return $item
}

set open {}
set checked 0
foreach net [clock_tree_nets] {
  set pins [pin_rects $net]
  set names {}
  foreach pin $pins {
    dict set names [lindex $pin 5] 1
  }
  if {[dict size $names] < 2} continue
  incr checked
  set items [concat [net_rects $net] $pins]
  array unset parent
  for {set i 0} {$i < [llength $items]} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < [llength $items]} {incr i} {
    lassign [lindex $items $i] layer ax1 ay1 ax2 ay2 - via
    for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
      lassign [lindex $items $j] other bx1 by1 bx2 by2 - other_via
      if {!($via ne "" && $via > 0 && $via == $other_via)
          && ($other ne $layer || $ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2)} continue
      set parent([find parent $i]) [find parent $j]
    }
  }
  set first [llength [net_rects $net]]
  set roots {}
  foreach name [dict keys $names] {
    set root {}
    for {set i $first} {$i < [llength $items]} {incr i} {
      if {[lindex $items $i 5] eq $name} {
        lappend root [find parent $i]
      }
    }
    lappend roots [lsort -unique $root]
  }
  set apart 0
  set main [lindex [lindex $roots 0] 0]
  foreach root $roots {
    set hit 0
    foreach item $root {
      if {[find parent $item] == [find parent $main]} {
        set hit 1
      }
    }
    if {!$hit} {
      incr apart
    }
  }
  if {$apart} {
    lappend open "[$net getName] $apart of [dict size $names] pins apart"
  }
}
foreach line $open {
  puts "OPEN $line"
}
puts "tree_connected: $checked nets, [llength $open] open"
