# rewrites a routed wire with another wire type, path by path
proc wire_ops {wire} {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext {*}[$decoder getPoint_ext]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        # getRect takes output arguments that Tcl cannot pass, so the patch
        # offsets are read from the wire's own data at the opcode
        set index [$decoder getJunctionId]
        set offsets {}
        for {set i 0} {$i < 4} {incr i} {
          lappend offsets [$wire getData [expr {$index + $i}]]
        }
        lappend ops [list rect {*}$offsets]
      }
      11 { lappend ops [list rule [$decoder getRule]] }
      12 { break }
      default { error "wire of [[$wire getNet] getName]: opcode $op not handled" }
    }
  }
  return $ops
}

proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set ops [wire_ops $wire]

  # The rule of a path follows its path opcode, so a path is opened at its
  # first point, once its rule is known.
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set pending {}
  foreach op $ops {
    switch [lindex $op 0] {
      path {
        set pending [list [lindex $op 1] {}]
      }
      rule {
        lset pending 1 [lindex $op 1]
      }
      point - point_ext {
        if {[llength $pending]} {
          lassign $pending layer rule
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type $rule
          }
          set pending {}
        }
        $encoder addPoint {*}[lrange $op 1 end]
      }
      tech_via {
        $encoder addTechVia [lindex $op 1]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 end]
      }
    }
  }
  $encoder end
  return 1
}
