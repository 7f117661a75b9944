source flow/common.tcl

read_db $out_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set summary $report_dir/3_spares.txt
set table $report_dir/3_spares.tsv

# Spare cells are FIRM and dont_touch from here on, so that the placer, the
# tree, repair, the ECO stages and the filler leave them in place and at
# their size. The bound is Manhattan, from a cell centre to the nearest
# island cell centre.
set distance_bound 200.0
# sample points lie every 10 um along each row, so a cell centre is at most
# 5 um from one
set sample_step 10.0
set sample_margin 5.0

# one island, in the order of its two rows
set island_cells {
  sg13g2_sdfrbp_1 2 sg13g2_mux2_1 2 sg13g2_xor2_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2
  sg13g2_tielo 1 sg13g2_tiehi 1
  sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_2 2 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
}

foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]]} {
    error "spares: [$inst getName] already matches the spare pattern $spare_pattern"
  }
}
foreach net [$block getNets] {
  if {[string match $spare_pattern [$net getName]]} {
    error "spares: net [$net getName] already matches the spare pattern $spare_pattern"
  }
}

set first_row [lindex [$block getRows] 0]
set site_w [[$first_row getSite] getWidth]
set row_h [[$first_row getSite] getHeight]
set core [$block getCoreArea]

proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# the island's cells, split into two rows of about equal width
set island_list {}
set total_width 0
foreach {name count} $island_cells {
  for {set index 0} {$index < $count} {incr index} {
    set short [string range $name 7 end]
    lappend island_list [list $name ${short}_$index]
    incr total_width [[master $name] getWidth]
  }
}
set island_rows {{} {}}
set width 0
foreach item $island_list {
  set row [expr {$width < $total_width / 2 ? 0 : 1}]
  lset island_rows $row [concat [lindex $island_rows $row] [list $item]]
  incr width [[master [lindex $item 0]] getWidth]
}
set row_widths {}
foreach row $island_rows {
  set width 0
  foreach item $row {
    incr width [[master [lindex $item 0]] getWidth]
  }
  lappend row_widths $width
}
set island_width [tcl::mathfunc::max {*}$row_widths]
set island_area 0.0
foreach item $island_list {
  set m [master [lindex $item 0]]
  set island_area [expr {$island_area + [microns [$m getWidth]] * [microns [$m getHeight]]}]
}

# Rows that the clock tree stage reserves: each rib row and the row above
# it, at the middle of bands A and B between the macro rows, and the three
# top rows, which hold the root buffer, the register clock gate and its
# buffer. These are computed as the tree stage computes them.
proc macro_box {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $name.* [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "spares: no macro $name"
}
proc row_bottom {y} {
  return [expr {[$::core yMin] + ($y - [$::core yMin]) / $::row_h * $::row_h}]
}
set rib_a [expr {([[macro_box u_wbuf_lo] yMax] + [[macro_box u_rbuf_lo] yMin]) / 2}]
set rib_b [expr {([[macro_box u_cword_0] yMax] + [[macro_box u_cword_1] yMin]) / 2}]
set reserved [dict create]
foreach rib [list $rib_a $rib_b] {
  dict set reserved [row_bottom $rib] "rib row"
  dict set reserved [expr {[row_bottom $rib] + $row_h}] "row above a rib row"
}
for {set index 1} {$index <= 3} {incr index} {
  dict set reserved [expr {[$core yMax] - $index * $row_h}] "top rows of the clock root"
}

# free spans: row segments left by the macros' halos, less the trunk's
# channel and what is placed here
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
# The trunk's channel is the course of the spine, which comes down at the x
# that the tree stage computes (mid channel C2), with the rib buffers 20 um
# to either side; islands keep 40 um from it. The placement blockages of
# channels C1 and C2 keep global placement out, not fixed cells: without
# islands in them, cells that repair puts deep into a channel would lie
# more than 200 um from any island.
set spine_x [expr {([[macro_box u_rbuf_par] xMax] + [[macro_box u_rbuf_hi] xMin]) / 2}]
set spine_keep [dbu 40]
set blocked [list [list [expr {$spine_x - $spine_keep}] [$core yMin] [expr {$spine_x + $spine_keep}] [$core yMax]]]
set occupied {}

proc overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# Why a span of one row cannot take cells, or "" when it can. The orient of
# the row is left in ::span_orient.
proc span_problem {x1 y x2} {
  if {[dict exists $::reserved $y]} {
    return [dict get $::reserved $y]
  }
  if {![dict exists $::row_spans $y]} {
    return "no row"
  }
  set inside 0
  foreach span [dict get $::row_spans $y] {
    lassign $span low high orient
    if {$low <= $x1 && $x2 <= $high} {
      set inside 1
      set ::span_orient $orient
    }
  }
  if {!$inside} {
    return "macro or halo"
  }
  if {[overlaps $x1 $y $x2 [expr {$y + $::row_h}] $::blocked]} {
    return "trunk channel"
  }
  if {[overlaps $x1 $y $x2 [expr {$y + $::row_h}] $::occupied]} {
    return "placed cells"
  }
  return ""
}

proc snap_site {x} {
  return [expr {[$::core xMin] + ($x - [$::core xMin]) / $::site_w * $::site_w}]
}

proc place_row {insts x y orient} {
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# metal revision pairs
# Side by side in one row, bit 0 west, each bit's tiehi then its tielo,
# in the first free row below the top rows, centred on the read data ports.
set pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach side {hi lo} {
    set found {}
    foreach inst [$block getInsts] {
      if {[string match *u_metal_revision.u_bit${bit}_$side [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "spares: [llength $found] cells for bit $bit, $side of the metal revision"
    }
    lappend pairs [lindex $found 0]
  }
}
set xs {}
foreach bterm [$block getBTerms] {
  if {[string match {axi_rdata\[*\]} [$bterm getName]]} {
    lappend xs [[$bterm getBBox] xCenter]
  }
}
if {[llength $xs] != 32} {
  error "spares: [llength $xs] axi_rdata ports"
}
set pairs_width 0
foreach inst $pairs {
  incr pairs_width [[$inst getMaster] getWidth]
}
set pairs_x [snap_site [expr {int([tcl::mathfunc::round [expr {double([::tcl::mathop::+ {*}$xs]) / [llength $xs]}]]) - $pairs_width / 2}]]
set pairs_y ""
for {set y [expr {[$core yMax] - $row_h}]} {$y >= [$core yMin]} {incr y -$row_h} {
  if {[span_problem $pairs_x $y [expr {$pairs_x + $pairs_width}]] eq ""} {
    set pairs_y $y
    break
  }
}
if {$pairs_y eq ""} {
  error "spares: no row for the metal revision pairs at [microns $pairs_x]"
}
place_row $pairs $pairs_x $pairs_y $span_orient
foreach inst $pairs {
  $inst setDoNotTouch 1
}
lappend occupied [list $pairs_x $pairs_y [expr {$pairs_x + $pairs_width}] [expr {$pairs_y + $row_h}]]

# The island whose lower left lies at x, y, or the reason why none fits.
proc island_fits {x y} {
  for {set row 0} {$row < 2} {incr row} {
    set problem [span_problem $x [expr {$y + $row * $::row_h}] [expr {$x + [lindex $::row_widths $row]}]]
    if {$problem ne ""} {
      return $problem
    }
  }
  return ""
}

# Islands on a staggered grid: rows one pitch apart from the middle of the
# south pin strip, points two pitches apart along a row, every other row
# offset by one pitch. Each point then has four neighbours one pitch away,
# Manhattan, which is the grid that covers a bound in that measure with the
# fewest points. Columns are centred on the core.
set lowest_macro [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}]
  }
}
set strip_middle [expr {([$core yMin] + $lowest_macro) / 2}]

proc grid {pitch} {
  set points {}
  set core_width [expr {[$::core xMax] - [$::core xMin]}]
  set columns [expr {int(ceil(double($core_width) / $pitch))}]
  set x0 [expr {[$::core xMin] + ($core_width - ($columns - 1) * $pitch) / 2}]
  for {set row 0} {$::strip_middle + $row * $pitch <= [$::core yMax]} {incr row} {
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
      lappend points [list $column $row [expr {$x0 + $column * $pitch}] [expr {$::strip_middle + $row * $pitch}]]
    }
  }
  return $points
}

# Where the islands of one pitch go: a list of {column row x y dx dy} for
# each island, with its move from the grid point in um, and {column row
# reason} for each skipped point. An island that does not fit at its point
# takes the nearest place (Manhattan, steps of 10 um and of a row) within
# half the pitch in each direction, its own cell of the grid; else the
# point is skipped.
proc islands_at {pitch} {
  set islands {}
  set skipped {}
  set reach [expr {$pitch / 2}]
  set step [dbu 10]
  set moves {}
  for {set dx [expr {-($reach / $step) * $step}]} {$dx <= $reach} {incr dx $step} {
    for {set dy [expr {-($reach / $::row_h) * $::row_h}]} {$dy <= $reach} {incr dy $::row_h} {
      lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  set moves [lsort -integer -index 0 $moves]
  foreach point [grid $pitch] {
    lassign $point column row gx gy
    set x0 [expr {$gx - $::island_width / 2}]
    set y0 [row_bottom [expr {$gy - $::row_h}]]
    set first ""
    set placed 0
    foreach move $moves {
      lassign $move distance dx dy
      set x [snap_site [expr {$x0 + $dx}]]
      set y [expr {$y0 + $dy}]
      if {$y < [$::core yMin] || $y + 2 * $::row_h > [$::core yMax] ||
          $x < [$::core xMin] || $x + $::island_width > [$::core xMax]} continue
      set problem [island_fits $x $y]
      if {$problem eq ""} {
        lappend islands [list $column $row $x $y [format %.2f [microns [expr {$x - $x0}]]] [format %.2f [microns [expr {$y - $y0}]]]]
        set placed 1
        break
      }
      if {$first eq "" && $distance == 0} {
        set first $problem
      }
    }
    if {!$placed} {
      if {$first eq ""} {
        set first "outside the core"
      }
      lappend skipped [list $column $row $first]
    }
  }
  return [list $islands $skipped]
}

# centres of an island's cells
proc island_centres {x y} {
  set centres {}
  for {set row 0} {$row < 2} {incr row} {
    set cx $x
    foreach item [lindex $::island_rows $row] {
      set width [[master [lindex $item 0]] getWidth]
      lappend centres [list [expr {$cx + $width / 2}] [expr {$y + $row * $::row_h + $::row_h / 2}]]
      incr cx $width
    }
  }
  return $centres
}

# sample points on every row, one every sample_step
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + [dbu [expr {$sample_step / 2}]]}]} {$x < [$box xMax]} {incr x [dbu $sample_step]} {
    lappend samples [list $x $y]
  }
}

# The largest distance from a sample to the nearest island cell centre,
# with the furthest sample left in ::worst_sample. Islands are kept in
# buckets of the bound's size, so a sample looks at the nine around it;
# one with none there lies beyond the bound and counts as twice it.
proc largest_distance {islands} {
  set size [dbu $::distance_bound]
  set buckets [dict create]
  foreach island $islands {
    lassign $island column row x y
    set centres [island_centres $x $y]
    set cxs [lmap c $centres {lindex $c 0}]
    set box [list [tcl::mathfunc::min {*}$cxs] [expr {$y + $::row_h / 2}] \
      [tcl::mathfunc::max {*}$cxs] [expr {$y + 3 * $::row_h / 2}] $centres]
    dict lappend buckets "[expr {$x / $size}],[expr {$y / $size}]" $box
  }
  set largest -1
  foreach sample $::samples {
    lassign $sample px py
    set bx [expr {$px / $size}]
    set by [expr {$py / $size}]
    set best [expr {2 * $size}]
    foreach ox {-1 0 1} {
      foreach oy {-1 0 1} {
        set key "[expr {$bx + $ox}],[expr {$by + $oy}]"
        if {![dict exists $buckets $key]} continue
        foreach box [dict get $buckets $key] {
          lassign $box x1 y1 x2 y2 centres
          set d [expr {max(0, $x1 - $px, $px - $x2) + max(0, $y1 - $py, $py - $y2)}]
          if {$d >= $best} continue
          foreach centre $centres {
            set e [expr {abs([lindex $centre 0] - $px) + abs([lindex $centre 1] - $py)}]
            if {$e < $best} {
              set best $e
            }
          }
        }
      }
    }
    if {$best > $largest} {
      set largest $best
      set ::worst_sample $sample
    }
  }
  return $largest
}

# A pitch of 190 um leaves a sample at most about 190 um from the nearest
# grid point (less the island's half width along a row). The grid leaves
# some parts of the rows beside the macros and in the channels further than
# that, since the island of a grid point inside a macro moves to the
# macro's nearest edge. While a sample lies further than the bound less the
# sample margin, one more island goes to the free place nearest to the
# furthest sample.
set pitch_um 190
set limit [dbu [expr {$distance_bound - $sample_margin}]]
lassign [islands_at [dbu $pitch_um]] islands skipped
set grid_islands [llength $islands]
set fills 0
while 1 {
  set largest [largest_distance $islands]
  puts [format "spares: %d islands, largest sample distance %.1f um at %.1f %.1f" \
    [llength $islands] [microns $largest] [microns [lindex $worst_sample 0]] [microns [lindex $worst_sample 1]]]
  if {$largest <= $limit} break
  if {[incr fills] > 30} {
    error "spares: 30 islands added and a sample still lies [microns $largest] um from the nearest"
  }
  lassign $worst_sample sx sy
  set reach [dbu $distance_bound]
  set step [dbu 10]
  set moves {}
  for {set dx [expr {-($reach / $step) * $step}]} {$dx <= $reach} {incr dx $step} {
    for {set dy [expr {-($reach / $row_h) * $row_h}]} {$dy <= $reach} {incr dy $row_h} {
      if {abs($dx) + abs($dy) <= $reach} {
        lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
  }
  set placed 0
  foreach move [lsort -integer -index 0 $moves] {
    lassign $move distance dx dy
    set x [snap_site [expr {$sx - $island_width / 2 + $dx}]]
    set y [row_bottom [expr {$sy - $row_h + $dy}]]
    if {$y < [$core yMin] || $y + 2 * $row_h > [$core yMax] ||
        $x < [$core xMin] || $x + $island_width > [$core xMax]} continue
    if {[island_fits $x $y] eq ""} {
      set closest 0
      foreach island $islands {
        lassign $island column row ix iy
        if {abs($ix - $x) < $island_width && abs($iy - $y) < 2 * $row_h} {
          set closest 1
        }
      }
      if {$closest} continue
      lappend islands [list fill $fills $x $y 0.00 0.00]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "spares: no place for an island within $distance_bound um of [microns $sx] [microns $sy]"
  }
}

# the islands
set channel [open $table w]
puts $channel "# spare islands and metal revision pairs, written by flow/spares.tcl"
puts $channel "# pitch_um\t$pitch_um"
puts $channel "# pattern\t$spare_pattern"
puts $channel [join {island column row move_x_um move_y_um instance master x_um y_um orient} \t]
set spare_area 0.0
set index 0
foreach island $islands {
  lassign $island column row x y move_x move_y
  set id [format %02d $index]
  set low [odb::dbNet_create $block spare_${id}_lo]
  set high [odb::dbNet_create $block spare_${id}_hi]
  set row_insts {{} {}}
  for {set r 0} {$r < 2} {incr r} {
    foreach item [lindex $island_rows $r] {
      lassign $item name suffix
      set inst [odb::dbInst_create $block [master $name] spare_${id}_$suffix]
      lset row_insts $r [concat [lindex $row_insts $r] [list $inst]]
    }
    span_problem $x [expr {$y + $r * $row_h}] [expr {$x + [lindex $row_widths $r]}]
    place_row [lindex $row_insts $r] $x [expr {$y + $r * $row_h}] $span_orient
  }
  lappend occupied [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_h}]]
  foreach inst [concat {*}$row_insts] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[$master getName] eq [lindex $tie_low 0] && $pin eq [lindex $tie_low 1]} {
          $iterm connect $low
        } elseif {[$master getName] eq [lindex $tie_high 0] && $pin eq [lindex $tie_high 1]} {
          $iterm connect $high
        }
        continue
      }
      # the flip-flops' reset is active low and held inactive; every other
      # input, the clock, scan enable and scan input included, is low
      $iterm connect [expr {$pin eq "RESET_B" ? $high : $low}]
    }
    set location [$inst getLocation]
    puts $channel [join [list $id $column $row $move_x $move_y [$inst getName] [$master getName] \
      [format %.2f [microns [lindex $location 0]]] [format %.2f [microns [lindex $location 1]]] [$inst getOrient]] \t]
  }
  incr index
}
foreach inst $pairs {
  set location [$inst getLocation]
  puts $channel [join [list rev - - - - [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [microns [lindex $location 0]]] [format %.2f [microns [lindex $location 1]]] [$inst getOrient]] \t]
}
foreach item $skipped {
  lassign $item column row reason
  puts $channel "# skipped\t$column\t$row\t$reason"
}
close $channel

# supplies before dont_touch, which global_connect skips
global_connect
set open {}
foreach inst [$block getInsts] {
  if {![string match $spare_pattern [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  $inst setDoNotTouch 1
}
if {[llength $open]} {
  error "spares: [llength $open] supply pins unconnected, first [lindex $open 0]"
}
foreach net [$block getNets] {
  if {[string match $spare_pattern [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# summary
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match $spare_pattern [$inst getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set reasons [dict create]
foreach item $skipped {
  dict incr reasons [lindex $item 2]
}
set channel [open $summary w]
puts $channel [format "pitch %d um, %d islands on the grid and %d added, %d cells each (%.1f um2), %.1f um2 of spares" \
  $pitch_um $grid_islands [expr {[llength $islands] - $grid_islands}] [llength $island_list] $island_area $spare_area]
puts $channel [format "spare area %.2f%% of the %.1f um2 of logic cells from synthesis" \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $channel [format "largest distance from a row sample to an island cell %.1f um (bound %.1f less %.1f)" \
  [microns $largest] $distance_bound $sample_margin]
dict for {reason count} $reasons {
  puts $channel "skipped $count points: $reason"
}
puts $channel [format "metal revision pairs at %.2f %.2f um, %.2f um wide" \
  [microns $pairs_x] [microns $pairs_y] [microns $pairs_width]]
close $channel
puts [exec cat $summary]

write_db $out_dir/3_spares.odb
