# Every signal input of a hardened block, and every cell input that a
# block's output drives, must have an sg13g2_antennanp on its net within
# REACH um of the pin (of the cell's centre for a cell input). Written apart
# from the flow's own placement of these diodes.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set reach 60.0
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set units [$block getDbUnitsPerMicron]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# distance in um from x y to the nearest diode on the net, or -1
proc nearest_diode {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    lassign [center [$inst getBBox]] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / $::units}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set pins 0
set failed 0
set farthest 0.0
set macros 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  incr macros
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set points {}
    if {[$iterm isInputSignal]} {
      lappend points "[$macro getName]/[[$iterm getMTerm] getName]" [center [$iterm getBBox]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        lappend points "[$inst getName]/[[$load getMTerm] getName]" [center [$inst getBBox]]
      }
    }
    foreach {name point} $points {
      incr pins
      set distance [nearest_diode $net {*}$point]
      if {$distance < 0 || $distance > $reach} {
        incr failed
        puts "FAIL $name on [$net getName]: nearest diode [expr {$distance < 0 ? "none" : "$distance um"}]"
      } elseif {$distance > $farthest} {
        set farthest $distance
      }
    }
  }
}
if {$macros == 0 || $pins == 0} {
  error "macro_diodes: no block pins found ($macros blocks)"
}
puts [format "macro_diodes: %d blocks, %d pins, %d failed, farthest diode served %.2f um" $macros $pins $failed $farthest]
if {$failed} {
  error "macro_diodes: $failed of $pins block pins without a diode within $reach um"
}
