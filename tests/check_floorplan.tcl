source tech/kit.tcl

package require json

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [dict get [json::json2dict [exec cat $::env(REPORT_DIR)/1_synth_units.json]] units]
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

proc macro {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $name.* [$inst getName]]} {
      return $inst
    }
  }
  error "no macro $name"
}

proc box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set die [$block getDieArea]

# utilization near 52%
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]
check utilization [expr {abs($utilization - 52.0) <= 5.0}] [format "%.1f%% against 52 +- 5" $utilization]

# outline near 1.6:1
set aspect [expr {($core_x2 - $core_x1) / ($core_y2 - $core_y1)}]
check "outline aspect" [expr {abs($aspect - 1.6) <= 0.08}] [format "%.3f:1 against 1.6 +- 0.08" $aspect]

# macro rows and orientations
foreach {name orient} {u_wbuf_lo MX u_wbuf_par MX u_wbuf_hi MX u_rbuf_lo R0 u_rbuf_par R0 u_rbuf_hi R0
                       u_cword_0 MX u_cpar_0 MX u_cword_1 R0 u_cpar_1 R0} {
  set inst [macro $name]
  set macro_inst($name) $inst
  set place($name) [box $inst]
  check "orientation $name" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], not $orient"
}
proc x1 {name} { return [lindex $::place($name) 0] }
proc y1 {name} { return [lindex $::place($name) 1] }
proc x2 {name} { return [lindex $::place($name) 2] }
proc y2 {name} { return [lindex $::place($name) 3] }

set row_s_ok [expr {[y1 u_wbuf_lo] == [y1 u_wbuf_par] && [y1 u_wbuf_par] == [y1 u_wbuf_hi]}]
set row_m1_ok [expr {[y1 u_rbuf_lo] == [y1 u_rbuf_par] && [y1 u_rbuf_par] == [y1 u_rbuf_hi] && [y1 u_rbuf_lo] > [y2 u_wbuf_lo]}]
set row_m2_ok [expr {abs([y1 u_cword_0] - [y2 u_rbuf_lo]) < 5 && [y1 u_cword_0] == [y1 u_cpar_0]}]
set row_n_ok [expr {abs([y2 u_cword_1] - $core_y2) < 1 && [y1 u_cword_1] == [y1 u_cpar_1]}]
check "rows S M1 M2 N" [expr {$row_s_ok && $row_m1_ok && $row_m2_ok && $row_n_ok}]
check "pin strip" [expr {[y1 u_wbuf_lo] - $core_y1 >= 40.0}] "[expr {[y1 u_wbuf_lo] - $core_y1}] um under row S"
check "check words flush west" [expr {abs([x1 u_cword_0] - $core_x1) < 1 && abs([x1 u_cword_1] - $core_x1) < 1}]

# band heights from the unit statistics
set band_a_share {
  u_write_ingress 1.0 u_merge 1.0 u_read_return 1.0 u_scheduler_port 0.3
  u_wbuf_lo 1.0 u_wbuf_par 1.0 u_wbuf_hi 1.0 u_rbuf_lo 1.0 u_rbuf_par 1.0 u_rbuf_hi 1.0
  u_request_table 0.0 u_check_cache 0.0 u_registers 0.0 u_alarms 0.0
  u_cword_0 0.0 u_cpar_0 0.0 u_cword_1 0.0 u_cpar_1 0.0 u_clock_divider 0.0
  u_core_reset_sync 0.0 u_reg_reset_sync 0.0 u_reg_reset_core_sync 0.0 u_core_reset_seen 0.0 u_reg_reset_seen 0.0
}
set band_a_factor [expr {375000.0 / 223752.5}]
set band_b_factor [expr {577000.0 / 618108.3}]
set band_a_cells 0.0
set band_b_cells 0.0
set no_band {}
dict for {unit fields} $units {
  if {![dict exists $band_a_share $unit]} {
    lappend no_band $unit
    continue
  }
  set share [dict get $band_a_share $unit]
  set band_a_cells [expr {$band_a_cells + $band_a_factor * $share * [dict get $fields area_um2]}]
  set band_b_cells [expr {$band_b_cells + $band_b_factor * (1 - $share) * [dict get $fields area_um2]}]
}
set unit_errors [lmap unit $no_band {set unit "$unit has no band"}]
foreach unit [dict keys $band_a_share] {
  if {![dict exists $units $unit]} {
    lappend unit_errors "$unit is missing from the unit statistics"
  }
}
check "units in bands" [expr {[llength $unit_errors] == 0}] [join $unit_errors ", "]

set band_a [expr {[y1 u_rbuf_lo] - [y2 u_wbuf_lo]}]
set band_b [expr {[y1 u_cword_1] - [y2 u_cword_0]}]
set row_gap [expr {[y1 u_cword_0] - [y2 u_rbuf_lo]}]
set core_width [expr {$core_x2 - $core_x1}]
set free_m2_n [expr {2 * ($core_width - ([x2 u_cword_0] - [x1 u_cword_0]) - ([x2 u_cpar_0] - [x1 u_cpar_0])) * ([y2 u_cword_0] - [y1 u_cword_0])}]
set band_a_expected [expr {$band_a_cells / ($band_a_cells + $band_b_cells) * ($band_a + $row_gap + $band_b + $free_m2_n / $core_width)}]
set site_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
check "band heights" [expr {abs($band_a - $band_a_expected) <= $site_height / 2 + 0.01}] \
  [format "band A %.2f um, %.2f um from the unit statistics" $band_a $band_a_expected]

# channels
set c1_s [expr {[x1 u_wbuf_par] - [x2 u_wbuf_lo]}]
set c1_m1 [expr {[x1 u_rbuf_par] - [x2 u_rbuf_lo]}]
set c2_s [expr {[x1 u_wbuf_hi] - [x2 u_wbuf_par]}]
set c2_m1 [expr {[x1 u_rbuf_hi] - [x2 u_rbuf_par]}]
check "channel C1" [expr {$c1_s >= 180 && abs($c1_s - $c1_m1) < 1}] "$c1_s and $c1_m1 um"
check "channel C2" [expr {$c2_s >= 120 && abs($c2_s - $c2_m1) < 1}] "$c2_s and $c2_m1 um"
check "C1 open to band B" [expr {[x1 u_rbuf_par] - [x2 u_cword_0] >= 100}] "[expr {[x1 u_rbuf_par] - [x2 u_cword_0]}] um"
check "C2 open to band B" [expr {[x1 u_cpar_0] >= [x2 u_rbuf_par] + $c2_m1 - 1}]

proc cell_area_in {x1 y1 x2 y2} {
  set area 0.0
  foreach inst $::cells {
    lassign [box $inst] a b c d
    set w [expr {min($c, $x2) - max($a, $x1)}]
    set h [expr {min($d, $y2) - max($b, $y1)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + $w * $h}]
    }
  }
  return [expr {$area / (($x2 - $x1) * ($y2 - $y1))}]
}
set c1_fill [expr {max([cell_area_in [x2 u_wbuf_lo] [y1 u_wbuf_lo] [x1 u_wbuf_par] [y2 u_wbuf_lo]],
                       [cell_area_in [x2 u_rbuf_lo] [y1 u_rbuf_lo] [x1 u_rbuf_par] [y2 u_cword_0]])}]
set c2_fill [expr {max([cell_area_in [x2 u_wbuf_par] [y1 u_wbuf_lo] [x1 u_wbuf_hi] [y2 u_wbuf_lo]],
                       [cell_area_in [x2 u_rbuf_par] [y1 u_rbuf_lo] [x1 u_rbuf_hi] [y2 u_cword_0]])}]
check "channels kept free" [expr {$c1_fill <= 0.15 && $c2_fill <= 0.15}] [format "cells cover %.0f%% of C1 and %.0f%% of C2" [expr {100 * $c1_fill}] [expr {100 * $c2_fill}]]

# keep-outs around macros
set keepout 5.0
set intruders 0
foreach inst $cells {
  lassign [box $inst] a b c d
  foreach name [array names place] {
    lassign $place($name) p q r s
    if {$a < $r + $keepout && $c > $p - $keepout && $b < $s + $keepout && $d > $q - $keepout} {
      incr intruders
    }
  }
}
check "macro keep-outs" [expr {$intruders == 0}] "$intruders cells within $keepout um of a macro"

# macro spacing
# Macros must stand at least one row apart. Every SRAM here runs Metal4
# supply pins (VSS! between VDD! and VDDARRAY!) up to its upper and lower
# edges, so two stacked macros that touch put VDD on VSS, and the n-wells at
# their corners need the NW.b1 spacing from a neighbour on any side. The LEFs
# show no wells, so distance alone decides, and the facing pins are counted
# for the report.
proc edge_supplies {inst edge} {
  set box [$inst getBBox]
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      if {[$rect $edge] == [$box $edge]} {
        lappend shapes [list [[$iterm getNet] getName] [$rect xMin] [$rect xMax]]
      }
    }
  }
  return $shapes
}

proc facing_supplies {lower upper} {
  set count 0
  foreach below [edge_supplies $lower yMax] {
    lassign $below net_below x1 x2
    foreach above [edge_supplies $upper yMin] {
      lassign $above net_above x3 x4
      if {$net_below ne $net_above && $x1 < $x4 && $x3 < $x2} {
        incr count
      }
    }
  }
  return $count
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_names [lsort [array names macro_inst]]
set close_pairs {}
set pairs 0
foreach first $macro_names {
  foreach second [lrange $macro_names [expr {[lsearch $macro_names $first] + 1}] end] {
    set a [$macro_inst($first) getBBox]
    set b [$macro_inst($second) getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    incr pairs
    if {$gap >= $row_height} continue
    set facing 0
    if {$gap_y >= $gap_x && [$a yMin] < [$b yMin]} {
      set facing [facing_supplies $macro_inst($first) $macro_inst($second)]
    } elseif {$gap_y >= $gap_x} {
      set facing [facing_supplies $macro_inst($second) $macro_inst($first)]
    }
    lappend close_pairs [format "%s and %s %.2f um apart with %d facing pairs of VDD and VSS pins" \
      $first $second [um $gap] $facing]
  }
}
check "macro spacing" [expr {[llength $close_pairs] == 0}] \
  "[llength $close_pairs] of $pairs pairs closer than [um $row_height] um, first [lindex $close_pairs 0]"

# pins
set south {}
for {set byte 0} {$byte < 8} {incr byte} {
  set bits {}
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend bits $bit
  }
  foreach bit $bits { lappend south "arb_wd_data\[$bit\]" }
  lappend south "arb_wd_strb\[$byte\]" "arb_wd_par\[$byte\]"
  foreach bit $bits { lappend south "arb_rr_data\[$bit\]" }
  lappend south "arb_rr_par\[$byte\]"
  foreach bit $bits { lappend south "sch_rd_data\[$bit\]" }
  foreach bit $bits { lappend south "sch_wd_data\[$bit\]" }
}

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      return [list [[$shape getTechLayer] getName] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
    }
  }
  return {}
}

set last_x -1
set order_errors {}
set side_errors {}
set layer_errors {}
foreach name $south {
  lassign [pin_box [$block findBTerm $name]] layer a b c d
  if {$b > [um [$die yMin]] + 1} { lappend side_errors $name }
  if {$a <= $last_x} { lappend order_errors $name }
  if {$layer ni {Metal2 Metal4}} { lappend layer_errors $name }
  set last_x $a
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $south} continue
  lassign [pin_box $bterm] layer a b c d
  if {$d < [um [$die yMax]] - 1} { lappend side_errors [$bterm getName] }
  if {$layer ni {Metal2 Metal4}} { lappend layer_errors [$bterm getName] }
  if {[$bterm getName] eq "clk"} {
    set clk_x $a
  }
}
check "south pin order" [expr {[llength $order_errors] == 0}] "out of order from [lindex $order_errors 0]"
check "pin sides" [expr {[llength $side_errors] == 0}] "[llength $side_errors] on the wrong edge, first [lindex $side_errors 0]"
check "pin layers" [expr {[llength $layer_errors] == 0}] "[llength $layer_errors] off Metal2 and Metal4, first [lindex $layer_errors 0]"
check "clock pin above C2" [expr {$clk_x > [x2 u_rbuf_par] && $clk_x < [x1 u_rbuf_hi] && [x1 u_cpar_1] > $clk_x}]

# pin table
set pin_tolerance 0.01
set table [dict create]
if {[file readable $::env(PIN_TABLE)]} {
  set channel [open $::env(PIN_TABLE)]
  foreach line [split [read $channel] \n] {
    set fields [lmap field [split $line ,] {string trim $field}]
    lassign $fields name direction edge layer along across
    if {[regexp {^   [^:\s]} $line] && [llength $fields] == 8 && [string is double -strict $along] && [string is double -strict $across]} {
      dict set table $name [list $direction $edge $layer $along $across]
    }
  }
  close $channel
}

proc pin_place {bterm} {
  set die [$::block getDieArea]
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2.0}]
  set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2.0}]
  if {[$shape yMin] == [$die yMin]} {
    set edge south
  } elseif {[$shape xMax] == [$die xMax]} {
    set edge east
  } elseif {[$shape yMax] == [$die yMax]} {
    set edge north
  } elseif {[$shape xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge none
  }
  if {$edge in {east west}} {
    return [list [string tolower [$bterm getIoType]] $edge [[$shape getTechLayer] getName] $y $x]
  }
  return [list [string tolower [$bterm getIoType]] $edge [[$shape getTechLayer] getName] $x $y]
}

set unlisted {}
set moved {}
set seen {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  if {![dict exists $table $name]} {
    lappend unlisted $name
    continue
  }
  lappend seen $name
  lassign [pin_place $bterm] direction edge layer along across
  set row [dict get $table $name]
  if {[list $direction $edge $layer] ne [lrange $row 0 2] ||
      abs($along - [lindex $row 3]) > $pin_tolerance || abs($across - [lindex $row 4]) > $pin_tolerance} {
    lappend moved [format "%s at %s %s %.3f %.3f, table %s %s %.3f %.3f" $name $edge $layer $along $across \
      [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 4]]
  }
}
set orphans [dict keys [dict remove $table {*}$seen]]
set table_errors {}
if {[dict size $table] == 0} {
  lappend table_errors "no rows read from $::env(PIN_TABLE)"
}
if {[llength $moved]} {
  lappend table_errors "[llength $moved] of $ports ports off the table, first [lindex $moved 0]"
}
if {[llength $unlisted]} {
  lappend table_errors "[llength $unlisted] of $ports ports not in the table, first [lindex $unlisted 0]"
}
if {[llength $orphans]} {
  lappend table_errors "[llength $orphans] of [dict size $table] rows without a port, first [lindex $orphans 0]"
}
check "pin table" [expr {[llength $table_errors] == 0}] [join $table_errors "; "]

# scan chains
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source of a net through buffers, as {port NAME}, {pin ITERM} or {none}.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list pin $iterm]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# The register clock comes from the gate that reg_clk_en opens. The gate of a
# register bank passes on the domain of its own clock.
proc clock_domain {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind source
  while {$kind eq "pin" && [[[$source getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate [$source getInst]
    lassign [source_of [[$gate findITerm GATE] getNet]] enable_kind enable_source
    if {$enable_kind eq "port" && $enable_source eq "reg_clk_en"} {
      return register
    }
    lassign [source_of [[$gate findITerm CLK] getNet]] kind source
  }
  if {$kind eq "port" && $source eq "clk"} {
    return core
  }
  return unknown
}

# A synchronizer's first stage samples a constant or a port.
proc first_stage {inst} {
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  return [expr {$kind eq "port" || ($kind eq "pin" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]])}]
}

# the spare flip-flops stay out of the chains
set flops {}
set spare_flops {}
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {[string match $spare_pattern [$inst getName]]} {
      lappend spare_flops $inst
    } else {
      lappend flops $inst
    }
  }
}
set chained [dict create]
set chain_errors {}
set lengths(core) {}
set lengths(register) {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind source
  set members {}
  while {$kind eq "pin"} {
    set inst [$source getInst]
    if {[dict exists $chained [$inst getName]] || [[$source getMTerm] getName] ne "Q"} {
      lappend chain_errors "chain $chain breaks at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    lappend members $inst
    lassign [source_of [[$inst findITerm SCD] getNet]] kind source
  }
  if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    lappend chain_errors "chain $chain does not start at scan_in\[$chain\]"
    continue
  }
  set domains [lsort -unique [lmap inst $members {clock_domain $inst}]]
  if {[llength $domains] != 1 || $domains eq "unknown"} {
    lappend chain_errors "chain $chain mixes clock domains ($domains)"
    continue
  }
  lappend lengths($domains) [llength $members]
  if {[first_stage [lindex $members 0]]} {
    lappend chain_errors "chain $chain ends on a synchronizer's first stage"
  }
}
check "eight chains" [expr {[llength $chain_errors] == 0}] [lindex $chain_errors 0]
check "every flop chained" [expr {[dict size $chained] == [llength $flops]}] "[dict size $chained] of [llength $flops]"
set balanced 1
foreach domain {core register} {
  if {[llength $lengths($domain)] && [tcl::mathfunc::max {*}$lengths($domain)] - [tcl::mathfunc::min {*}$lengths($domain)] > 1} {
    set balanced 0
  }
}
check "chains balanced" $balanced "core $lengths(core), register $lengths(register)"
set unscanned 0
foreach inst $flops {
  if {[source_of [[$inst findITerm SCE] getNet]] ne {port scan_en}} {
    incr unscanned
  }
}
check "scan enable" [expr {$unscanned == 0}] "$unscanned flops without scan_en"
set stitched {}
foreach inst $spare_flops {
  if {[dict exists $chained [$inst getName]] || [source_of [[$inst findITerm SCE] getNet]] eq {port scan_en}} {
    lappend stitched [$inst getName]
  }
}
check "spare flops unchained" [expr {[llength $spare_flops] > 0 && [llength $stitched] == 0}] \
  "[llength $spare_flops] spare flops, [llength $stitched] in a chain or on scan_en ([lindex $stitched 0])"

# routing layers
check "signal layers" [expr {$signal_layers eq "Metal1-Metal5" && $clock_layers eq "Metal1-Metal5"}] "$signal_layers, $clock_layers"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
check "TopMetal2 empty" [expr {$top_metal2 == 0}] "$top_metal2 shapes"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
