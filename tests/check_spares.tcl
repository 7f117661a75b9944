source tech/kit.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set passed 0
set failed 0

proc check {name ok {detail ""}} {
  if {$ok} {
    puts "PASS $name"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc first_of {items} {
  return "[llength $items], first [lindex $items 0]"
}

# Every other pin on the net of an iterm counts as a load, ports included,
# so that a spare output shorted onto any functional net shows.
proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

proc unplaced {inst} {
  return [expr {[$inst getPlacementStatus] in {NONE UNPLACED}}]
}

set island_cells {
  sg13g2_sdfrbp_1 2 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_2 2 sg13g2_mux2_1 2
  sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_xor2_1 2 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
  sg13g2_tielo 1 sg13g2_tiehi 1
}
set island_masters {}
foreach {name count} $island_cells {
  lappend island_masters {*}[lrepeat $count $name]
}

proc tally {masters} {
  set counts [dict create]
  foreach master [lsort $masters] {
    dict incr counts $master
  }
  return $counts
}
set island_tally [tally $island_masters]

# spare table
set columns {island column row move_x_um move_y_um instance master x_um y_um orient}
set table [dict create]
set table_errors {}
set unparsed {}
if {![info exists ::env(SPARE_TABLE)] || ![file readable $::env(SPARE_TABLE)]} {
  lappend table_errors "no readable table in SPARE_TABLE"
} else {
  set channel [open $::env(SPARE_TABLE)]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set header 0
  set number 0
  foreach line $lines {
    incr number
    if {[string match #* $line]} continue
    set fields [split $line \t]
    if {!$header} {
      if {$fields ne $columns} {
        lappend table_errors "line $number is not the header"
        break
      }
      set header 1
      continue
    }
    lassign $fields island column row move_x move_y name master x y orient
    if {[llength $fields] != 10 || ![regexp {^(\d+|rev)$} $island] ||
        ![string is double -strict $x] || ![string is double -strict $y] ||
        $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90} ||
        ($island ne "rev" && ![string match spare_${island}_* $name]) ||
        [dict exists $table $name]} {
      lappend unparsed "line $number"
      continue
    }
    dict set table $name [list $island $master $x $y $orient]
  }
  if {!$header && [llength $table_errors] == 0} {
    lappend table_errors "no header"
  }
}
if {[llength $unparsed]} {
  lappend table_errors "unparsed lines [first_of $unparsed]"
}
set islands [dict create]
dict for {name row} $table {
  if {[lindex $row 0] ne "rev"} {
    dict lappend islands [lindex $row 0] $name
  }
}
if {[dict size $islands] == 0} {
  lappend table_errors "no islands"
}
check "spare table" [expr {[llength $table_errors] == 0}] [join $table_errors "; "]

set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}

# island cells against the table
set missing {}
set moved {}
set resized {}
set loose {}
dict for {name row} $table {
  lassign $row island master x y orient
  if {$island eq "rev"} continue
  if {![dict exists $spares $name]} {
    lappend missing $name
    continue
  }
  set inst [dict get $spares $name]
  lassign [$inst getLocation] inst_x inst_y
  if {abs([um $inst_x] - $x) > 0.005 || abs([um $inst_y] - $y) > 0.005 || [$inst getOrient] ne $orient} {
    lappend moved [format "%s at %.3f %.3f %s, table %.2f %.2f %s" $name [um $inst_x] [um $inst_y] \
      [$inst getOrient] $x $y $orient]
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name is a [[$inst getMaster] getName], table $master"
  }
  if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
    lappend loose "$name [$inst getPlacementStatus], dont_touch [$inst isDoNotTouch]"
  }
}
check "island cells present" [expr {[llength $missing] == 0}] "[first_of $missing] missing"
check "island cells in place" [expr {[llength $moved] == 0}] [first_of $moved]
check "island cell masters" [expr {[llength $resized] == 0}] [first_of $resized]
check "island cells fixed" [expr {[llength $loose] == 0}] "[first_of $loose], not FIRM and dont_touch"

# island contents
set built [dict create]
dict for {name inst} $spares {
  if {[regexp {^spare_(\d+)_} $name -> island]} {
    dict lappend built $island [[$inst getMaster] getName]
  }
}
set content_errors {}
dict for {island names} $islands {
  set listed [tally [lmap name $names {lindex [dict get $table $name] 1}]]
  if {$listed ne $island_tally} {
    lappend content_errors "island $island lists $listed"
  }
  set found [expr {[dict exists $built $island] ? [tally [dict get $built $island]] : {}}]
  if {$found ne $island_tally} {
    lappend content_errors "island $island holds [expr {$found eq {} ? {nothing} : $found}]"
  }
}
check "island contents" [expr {[dict size $islands] && [llength $content_errors] == 0}] \
  [expr {[dict size $islands] ? [first_of $content_errors] : "no islands"}]

# strays
set strays {}
dict for {name inst} $spares {
  if {![dict exists $table $name]} {
    lappend strays "cell $name"
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match $spare_pattern $name] &&
      !([regexp {^spare_(\d+)_(lo|hi)$} $name -> island] && [dict exists $islands $island])} {
    lappend strays "net $name"
  }
}
check "stray spares" [expr {[llength $strays] == 0}] "[first_of $strays] not in the table"

# spare pins
set untied {}
set loaded {}
dict for {name inst} $spares {
  if {![regexp {^spare_(\d+)_} $name -> island]} continue
  set master [[$inst getMaster] getName]
  set tie [expr {$master in [list [lindex $tie_low 0] [lindex $tie_high 0]]}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {!$tie && [loads $iterm]} {
        lappend loaded "$name/$pin on [net_name $iterm] with [loads $iterm] other pins"
      }
      continue
    }
    set wanted spare_${island}_[expr {$pin eq "RESET_B" ? "hi" : "lo"}]
    if {[net_name $iterm] ne $wanted} {
      lappend untied "$name/$pin on [net_name $iterm], not $wanted"
    }
  }
}
check "spare inputs tied" [expr {[llength $untied] == 0}] [first_of $untied]
check "spare outputs open" [expr {[llength $loaded] == 0}] [first_of $loaded]

# global_connect skips dont_touch cells, so a spare made dont_touch before
# it was connected keeps its supply pins open through every later stage
set unpowered {}
dict for {name inst} $spares {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unpowered "$name/[[$iterm getMTerm] getName] on [net_name $iterm]"
    }
  }
}
check "spare supplies" [expr {[llength $unpowered] == 0}] [first_of $unpowered]

set tie_errors {}
dict for {island names} $islands {
  foreach {side cell} [list lo $tie_low hi $tie_high] {
    lassign $cell tie_master tie_pin
    set net [$block findNet spare_${island}_$side]
    if {$net eq "NULL"} {
      lappend tie_errors "no net spare_${island}_$side"
      continue
    }
    set drivers {}
    set foreign [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $inst_name/[[$iterm getMTerm] getName]
      }
      if {![string match spare_${island}_* $inst_name]} {
        lappend foreign $inst_name
      }
    }
    set wanted spare_${island}_[string range $tie_master 7 end]_0/$tie_pin
    if {$drivers ne [list $wanted]} {
      lappend tie_errors "spare_${island}_$side driven by [expr {[llength $drivers] ? $drivers : {nothing}}], not $wanted"
    }
    if {[llength $foreign]} {
      lappend tie_errors "spare_${island}_$side reaches [first_of $foreign] outside its island"
    }
  }
}
check "island tie drivers" [expr {[llength $tie_errors] == 0}] [first_of $tie_errors]

# spare area
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match $spare_pattern [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
puts [format "spares: %d islands, %d cells, %.1f um2, %.2f%% of %.1f um2 of logic cells" \
  [dict size $islands] [dict size $spares] $spare_area $share $logic_area]
if {[info exists ::env(SPARE_AREA)] && $::env(SPARE_AREA) eq "1"} {
  check "spare area" [expr {$logic_area > 0 && $share >= 1.5 && $share <= 2.5}] \
    [format "%.2f%% of the logic cell area, not 1.5%% to 2.5%%" $share]
}

# distance to the nearest island
# Spare cells are kept as row segments, one for each island row, in
# buckets of 200 um by their middle. A cell looks at the nine buckets
# around its own, and scans every segment only when the nearest found
# there could be beaten by a segment further out.
set distance_bound 200.0
set bucket [ord::microns_to_dbu 200]
set segment_xs [dict create]
dict for {name inst} $spares {
  if {[unplaced $inst]} continue
  set box [$inst getBBox]
  set group [expr {[regexp {^spare_(\d+)_} $name -> island] ? $island : $name}]
  dict lappend segment_xs "$group [expr {([$box yMin] + [$box yMax]) / 2}]" [expr {([$box xMin] + [$box xMax]) / 2}]
}
set segments {}
set buckets [dict create]
set reach 0
dict for {key xs} $segment_xs {
  set y [lindex $key 1]
  set xs [lsort -integer $xs]
  set x1 [lindex $xs 0]
  set x2 [lindex $xs end]
  set segment [list $y $x1 $x2 $xs]
  lappend segments $segment
  set reach [expr {max($reach, ($x2 - $x1 + 1) / 2)}]
  dict lappend buckets "[expr {($x1 + $x2) / 2 / $bucket}] [expr {$y / $bucket}]" $segment
}

proc segment_distance {x y segment best} {
  lassign $segment cy x1 x2 xs
  set dy [expr {abs($y - $cy)}]
  if {$dy + max(0, $x1 - $x, $x - $x2) >= $best} {
    return $best
  }
  set index [lsearch -integer -sorted -bisect $xs $x]
  foreach cx [lrange $xs [expr {max(0, $index)}] [expr {$index + 1}]] {
    set best [expr {min($best, $dy + abs($cx - $x))}]
  }
  return $best
}

proc nearest {x y} {
  set best [expr {1 << 40}]
  set bx [expr {$x / $::bucket}]
  set by [expr {$y / $::bucket}]
  foreach ox {-1 0 1} {
    foreach oy {-1 0 1} {
      set key "[expr {$bx + $ox}] [expr {$by + $oy}]"
      if {![dict exists $::buckets $key]} continue
      foreach segment [dict get $::buckets $key] {
        set best [segment_distance $x $y $segment $best]
      }
    }
  }
  if {$best > $::bucket - $::reach} {
    foreach segment $::segments {
      set best [segment_distance $x $y $segment $best]
    }
  }
  return $best
}

set largest -1
set worst ""
set logic_cells 0
set not_placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match $spare_pattern [$inst getName]]} continue
  if {[string match CORE_WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]} continue
  if {[unplaced $inst]} {
    incr not_placed
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [nearest $x $y]
  if {$distance > $largest} {
    set largest $distance
    set worst [format "%s at %.2f %.2f" [$inst getName] [um $x] [um $y]]
  }
}
set distance_errors {}
if {[llength $segments] == 0} {
  lappend distance_errors "no placed spare cells"
} elseif {$logic_cells == 0} {
  lappend distance_errors "no placed logic cells"
} else {
  puts [format "spares: largest distance %.1f um from %s over %d logic cells" [um $largest] $worst $logic_cells]
  if {[um $largest] > $distance_bound} {
    lappend distance_errors [format "%.1f um from %s to the nearest island, bound %.1f um" [um $largest] $worst $distance_bound]
  }
}
if {$not_placed} {
  lappend distance_errors "$not_placed logic cells not placed"
}
check "spare distance" [expr {[llength $distance_errors] == 0}] [join $distance_errors "; "]

# metal revision pairs
set revision_prefix u_registers.u_metal_revision
set pair_cells {}
set absent {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach side {hi lo} {
    set inst [$block findInst $revision_prefix.u_bit${bit}_$side]
    if {$inst eq "NULL"} {
      lappend absent u_bit${bit}_$side
    } else {
      lappend pair_cells [list $bit $side $inst]
    }
  }
}
check "revision pairs present" [expr {[llength $absent] == 0}] "[first_of $absent] missing"

set pair_errors {}
foreach item $pair_cells {
  lassign $item bit side inst
  set name [$inst getName]
  set wanted [lindex [expr {$side eq "hi" ? $tie_high : $tie_low}] 0]
  if {[[$inst getMaster] getName] ne $wanted} {
    lappend pair_errors "$name is a [[$inst getMaster] getName], not $wanted"
  }
  if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
    lappend pair_errors "$name [$inst getPlacementStatus], dont_touch [$inst isDoNotTouch]"
  }
  if {![dict exists $table $name] || [lindex [dict get $table $name] 0] ne "rev"} {
    lappend pair_errors "$name not in the table"
    continue
  }
  lassign [dict get $table $name] island master x y orient
  lassign [$inst getLocation] inst_x inst_y
  if {abs([um $inst_x] - $x) > 0.005 || abs([um $inst_y] - $y) > 0.005 || [$inst getOrient] ne $orient} {
    lappend pair_errors [format "%s at %.3f %.3f %s, table %.2f %.2f %s" $name [um $inst_x] [um $inst_y] \
      [$inst getOrient] $x $y $orient]
  }
}
check "revision pairs fixed" [expr {[llength $pair_errors] == 0}] [first_of $pair_errors]

# bit 0 west, each bit's tiehi then its tielo
set row_errors {}
if {[llength $pair_cells] != 16} {
  lappend row_errors "[llength $pair_cells] of 16 cells"
} else {
  set previous ""
  foreach item $pair_cells {
    set box [[lindex $item 2] getBBox]
    if {$previous ne ""} {
      if {[$box yMin] != [$previous yMin] || [$box xMin] != [$previous xMax]} {
        lappend row_errors "u_bit[lindex $item 0]_[lindex $item 1] at [um [$box xMin]] [um [$box yMin]]"
      }
    }
    set previous $box
  }
}
check "revision pairs abutting" [expr {[llength $row_errors] == 0}] [first_of $row_errors]

set connection_errors {}
set built_revision 0
set chosen [dict create]
foreach item $pair_cells {
  lassign $item bit side inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [loads $iterm]} {
      dict lappend chosen $bit $side
    }
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set sides [expr {[dict exists $chosen $bit] ? [dict get $chosen $bit] : {}}]
  if {[llength $sides] != 1} {
    lappend connection_errors "bit $bit has [llength $sides] cells connected"
  } elseif {$sides eq "hi"} {
    set built_revision [expr {$built_revision | (1 << $bit)}]
  }
}
check "revision pairs one connected" [expr {[llength $connection_errors] == 0}] [first_of $connection_errors]

set rtl_revision ""
if {[file readable rtl/iecc_registers.sv]} {
  set channel [open rtl/iecc_registers.sv]
  set text [read $channel]
  close $channel
  if {[regexp {ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)} $text -> digits]} {
    set rtl_revision [expr {"0x[string map {_ {}} $digits]" & 0xff}]
  }
}
if {$rtl_revision eq ""} {
  set revision_detail "no ID_VALUE in rtl/iecc_registers.sv"
} elseif {[llength $connection_errors]} {
  set revision_detail [format "RTL states 0x%02x, connections give none" $rtl_revision]
} else {
  set revision_detail [format "connections give 0x%02x, RTL states 0x%02x" $built_revision $rtl_revision]
  puts "spares: metal revision $revision_detail"
}
check "metal revision" [expr {$rtl_revision ne "" && [llength $connection_errors] == 0 && $built_revision == $rtl_revision}] \
  $revision_detail

# spare flops out of the chains
set chained {}
dict for {name inst} $spares {
  if {![regexp {^spare_(\d+)_} $name -> island] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SCD SCE} && [net_name $iterm] ne "spare_${island}_lo"} {
      lappend chained "$name/$pin on [net_name $iterm]"
    }
    if {$pin in {Q Q_N} && [loads $iterm]} {
      lappend chained "$name/$pin on [net_name $iterm] with [loads $iterm] other pins"
    }
  }
}
check "spare flops unchained" [expr {[llength $chained] == 0}] [first_of $chained]

puts "check_spares: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
