# Places of the clock tree's cells for the clock tree picture: the die,
# the macros, and every clock buffer and bank clock gate, one line each
# (kind, then box in um). A buffer whose output drives register or macro
# clock pins is a leaf buffer, any other clock buffer a trunk buffer.
source flow/common.tcl
source flow/backend_common.tcl
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set out [open $::env(PLACES) w]
proc box_line {kind box} {
  return [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $kind [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $out [box_line die [$block getDieArea]]
set counts [dict create gate 0 leaf 0 trunk 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getBBox]]
    dict incr counts macro
    continue
  }
  if {[leaf_gate $inst]} {
    puts $out [box_line gate [$inst getBBox]]
    dict incr counts gate
    continue
  }
  if {![string match sg13g2_buf_* [$master getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set kind trunk
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal] && [clock_sink $iterm]} {
      set kind leaf
      break
    }
  }
  puts $out [box_line $kind [$inst getBBox]]
  dict incr counts $kind
}
close $out
dict for {kind count} $counts {
  puts "clock_places: $kind $count"
}
if {[dict get $counts gate] == 0 || [dict get $counts trunk] == 0} {
  error "clock_places: no gates or no trunk buffers in $::env(CHECKPOINT)"
}
