# every path that comes within 1 um of one input pin taken out of the
# clock net with the most pins, which leaves that pin apart
set widest {}
foreach net [clock_tree_nets] {
  if {[$net getWire] eq "NULL"} continue
  if {$widest eq "" || [llength [$net getITerms]] > [llength [$widest getITerms]]} {
    set widest $net
  }
}
foreach iterm [$widest getITerms] {
  if {![$iterm isOutputSignal]} {
    set pin [$iterm getBBox]
  }
}
set reach [ord::microns_to_dbu 1.0]
set kept {}
set path {}
set near 0
foreach op [concat [wire_ops [$widest getWire]] {{path end}}] {
  if {[lindex $op 0] eq "path"} {
    if {!$near} {
      set kept [concat $kept $path]
    }
    set path {}
    set near 0
  }
  if {[lindex $op 0] eq "point"} {
    lassign $op - x y
    if {$x >= [$pin xMin] - $reach && $x <= [$pin xMax] + $reach && $y >= [$pin yMin] - $reach && $y <= [$pin yMax] + $reach} {
      set near 1
    }
  }
  lappend path $op
}
odb::dbWire_destroy [$widest getWire]
write_wire $widest $kept
