source flow/common.tcl

read_db $out_dir/4_gplace.odb
read_kit_libs slow
read_checked_constraints slow $func_sdc
set block [ord::get_db_block]
set chain_count 8

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc driver_master {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# flops by clock domain
# The spare flip-flops stay out of the chains.
set flops {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match $spare_pattern [$inst getName]]} continue
  if {![string match [regsub {_\d+$} $scan_flop _*] $master]} {
    error "scan: [$inst getName] is a $master, not a size of $scan_flop"
  }
  lappend flops $inst
}
set register_names {}
foreach cell [all_registers -clock reg_clk -cells] {
  dict set register_names [[sta::sta_to_db_inst $cell] getName] 1
}
set register_flops {}
set core_flops {}
foreach inst $flops {
  if {[dict exists $register_names [$inst getName]]} {
    lappend register_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# A synchronizer's first stage samples a constant or a port. No chain may end
# on one, because its output would then reach a scan port directly.
proc first_stage {inst} {
  set net [[pin $inst D] getNet]
  if {[string match sg13g2_tie* [driver_master $net]]} {
    return 1
  }
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
  }
  return 0
}

# Serpentine order through stripes of the core, alternating direction, then
# equal consecutive pieces, so that each chain stays in one area.
proc order_by_location {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $stripe)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_even {insts count} {
  set pieces {}
  set total [llength $insts]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    set piece [lrange $insts $start [expr {$end - 1}]]
    # The last flop that is no first stage moves to the end. Swapping the
    # last two looped forever where two first stages met at a piece's end.
    if {[first_stage [lindex $piece end]]} {
      set position [llength $piece]
      while {[incr position -1] >= 0 && [first_stage [lindex $piece $position]]} {}
      if {$position < 0} {
        error "scan: a chain holds only synchronizer first stages"
      }
      set piece [concat [lreplace $piece $position $position] [list [lindex $piece $position]]]
    }
    lappend pieces $piece
    set start $end
  }
  return $pieces
}

# Register-clock flops get their own chains, in proportion to their number.
set register_chains [expr {max(1, round($chain_count * double([llength $register_flops]) / [llength $flops]))}]
set core_chains [expr {$chain_count - $register_chains}]
set stripe 40.0
set chains [concat \
  [split_even [order_by_location $core_flops $stripe] $core_chains] \
  [split_even [order_by_location $register_flops $stripe] $register_chains]]

# stitching
set scan_enable [port_net scan_en]
set link_index 0

proc output_net {inst} {
  set iterm [pin $inst Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block scan_link_$::link_index]
    incr ::link_index
    $iterm connect $net
  }
  return $net
}

set report [open $report_dir/5_scan.txt w]
set chain_file [open $out_dir/5_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set length 0.0
  set last_location {}
  foreach inst $members {
    set enable [pin $inst SCE]
    $enable disconnect
    $enable connect $scan_enable
    set data [pin $inst SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $inst]
    set location [$inst getLocation]
    if {[llength $last_location]} {
      set length [expr {$length + [microns [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]]}]
    }
    set last_location $location
    puts $chain_file "$chain [$inst getName]"
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  $out disconnect
  $out connect $previous
  set domain [expr {$chain < $core_chains ? "core_clk" : "reg_clk"}]
  puts $report [format "chain %d %-8s %5d flops, %8.0f um, from %s to %s" $chain $domain [llength $members] $length \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $chain_file
close $report
puts [exec cat $report_dir/5_scan.txt]

# ties
# The spare islands' ties and both cells of each metal revision pair are
# dont_touch, which tie repair leaves alone, and the clean-up of unloaded
# ties skips them: the unconnected cell of a pair has no load by design.
foreach tie [list [lindex $tie_high 0]/[lindex $tie_high 1] [lindex $tie_low 0]/[lindex $tie_low 1]] {
  repair_tie_fanout $tie
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [string match $spare_pattern [$inst getName]]} continue
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] end] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
}
report_cell_count $report_dir/5_scan_cells.txt

write_db $out_dir/5_scan.odb
