# a signal wire run beside a trunk wire at 0.3 um, inside the trunk rule's
# double spacing of 0.42 um but outside the layer's own 0.21 um
set trunk_net [$block findNet clock_spine]
set target {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
$paths begin [$trunk_net getWire]
while {$target eq "" && [$paths getNextPath $path]} {
  while {[$paths getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getName] ni {Metal4 Metal5}} continue
    if {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) < [ord::microns_to_dbu 10]} continue
    set target [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    break
  }
}
lassign $target layer x1 y1 x2 y2
set offset [expr {[ord::microns_to_dbu 0.3] + [$layer getWidth] / 2}]
set length [ord::microns_to_dbu 4]
set victim {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![string match clk* [$net getName]] && ![string match clock* [$net getName]]} {
    set victim $net
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath $layer ROUTED
if {$x2 - $x1 > $y2 - $y1} {
  set y [expr {$y2 + $offset}]
  $encoder addPoint $x1 $y
  $encoder addPoint [expr {$x1 + $length}] $y
} else {
  set x [expr {$x2 + $offset}]
  $encoder addPoint $x $y1
  $encoder addPoint $x [expr {$y1 + $length}]
}
$encoder end
