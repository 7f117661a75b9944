# Diodes at the edges of the hardened blocks.
#
# The router's antenna check reads an SRAM only through its abstract, which
# does not hold the block's own wires and gates, and the driver of a net
# protects its gates only from the metal layer that joins it. A net into or
# out of an SRAM can therefore break the kit's antenna rule in the GDS while
# check_antennas passes. Every signal input of a block gets a diode beside
# its pin, and every cell input that a block's output drives gets a diode
# beside its cell, each on the net of that pin. The detailed placement that
# follows each call moves a diode to the nearest free site.
#
# The call is repeated after each repair that can add or move a load of a
# block, and adds only the diodes that are missing: a pin counts as served
# when a diode on its net lies within macro_diode_reach of it.

set macro_diode_reach 60.0

proc macro_diode_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macro_diode_near {net x y} {
  set reach [dbu $::macro_diode_reach]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::diode_cell} continue
    lassign [macro_diode_center $inst] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Each pin to serve: the net, the point to measure from and the point to
# place a new diode at, in database units.
proc macro_diode_targets {} {
  set block [ord::get_db_block]
  set height [[lindex [$block getRows] 0] getSite]
  set row_height [$height getHeight]
  set targets {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set edge [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        # just outside the edge that the pin lies on
        set pin [$iterm getBBox]
        set x [$pin xCenter]
        set y [$pin yCenter]
        set distances [list \
          [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}] \
          [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}]]
        set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        switch $side {
          0 { set place [list $x [expr {[$edge yMin] - $row_height}]] }
          1 { set place [list $x [$edge yMax]] }
          2 { set place [list [expr {[$edge xMin] - $row_height}] $y] }
          3 { set place [list [$edge xMax] $y] }
        }
        lappend targets [list $net $x $y {*}$place]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master getName] eq $::diode_cell} continue
          lassign [macro_diode_center $inst] x y
          lassign [$inst getLocation] place_x place_y
          lappend targets [list $net $x $y $place_x $place_y]
        }
      }
    }
  }
  return $targets
}

# Adds the missing diodes, writes how many pins there are and how many
# diodes were added, and returns the number added. The caller legalises.
proc place_macro_diodes {summary figure} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_cell]
  if {$master eq "NULL"} {
    error "macro diodes: no master $::diode_cell"
  }
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number] && $number >= $index} {
      set index [expr {$number + 1}]
    }
  }
  set targets [macro_diode_targets]
  set added 0
  foreach target $targets {
    lassign $target net x y place_x place_y
    if {[macro_diode_near $net $x $y]} continue
    set inst [odb::dbInst_create $block $master macro_diode_$index]
    incr index
    [$inst findITerm A] connect $net
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    incr added
  }
  write_figure $summary ${figure}_pins [llength $targets]
  write_figure $summary ${figure}_added $added
  return $added
}

# Pins that no diode serves; empty when every pin is served.
proc unserved_macro_pins {} {
  set bare {}
  foreach target [macro_diode_targets] {
    lassign $target net x y
    if {![macro_diode_near $net $x $y]} {
      lappend bare [list [$net getName] [microns $x] [microns $y]]
    }
  }
  return $bare
}
