source flow/common.tcl

package require json

read_kit_lefs
read_kit_libs slow
read_verilog $::env(NETLIST)
link_design $design
read_checked_constraints slow $func_sdc

# abc buffers
remove_buffers
report_cell_count $report_dir/2_floorplan_cells.txt

# macros by role
set block [ord::get_db_block]

proc find_macro {name master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $name.* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  set inst [lindex $found 0]
  if {![string match ${master}_* [[$inst getMaster] getName]]} {
    error "floorplan: [$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

proc width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set wbuf_lo [find_macro u_wbuf_lo RM_IHPSG13_2P_256x32]
set wbuf_par [find_macro u_wbuf_par RM_IHPSG13_2P_256x16]
set wbuf_hi [find_macro u_wbuf_hi RM_IHPSG13_2P_256x32]
set rbuf_lo [find_macro u_rbuf_lo RM_IHPSG13_2P_256x32]
set rbuf_par [find_macro u_rbuf_par RM_IHPSG13_2P_256x16]
set rbuf_hi [find_macro u_rbuf_hi RM_IHPSG13_2P_256x32]
set cword_0 [find_macro u_cword_0 RM_IHPSG13_1P_256x64]
set cpar_0 [find_macro u_cpar_0 RM_IHPSG13_1P_256x16]
set cword_1 [find_macro u_cword_1 RM_IHPSG13_1P_256x64]
set cpar_1 [find_macro u_cpar_1 RM_IHPSG13_1P_256x16]

# outline
set site_width 0.48
set row_height 3.78
set channel_c1 240.0
set channel_c2 184.0
set row_s_width [expr {[width $wbuf_lo] + $channel_c1 + [width $wbuf_par] + $channel_c2 + [width $wbuf_hi]}]
set core_width [expr {ceil($row_s_width / $site_width) * $site_width}]

# The height holds the placed cell area of REQ_ENTRIES = 16 at 52% utilization.
set core_height [expr {370 * $row_height}]
set core_x [expr {20 * $site_width}]
set core_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
make_kit_tracks

# rows and bands, south to north
set pin_strip [expr {12 * $row_height}]
set macro_rows [expr {[height $wbuf_lo] + [height $rbuf_lo] + [height $cword_0] + [height $cword_1]}]
set band_total [expr {$core_height - $pin_strip - $macro_rows}]
# Band heights at equal density, from the synthesis area of the units that
# the plan puts in each band (Larache-IECC floorplan, Rows and bands). The
# factors turn the units' synthesis area in release 1.1 into the cell areas
# that set the heights in use (route_r23, same RTL), so a unit's change of
# area moves its band. The factors measured on release 1.1's global
# placement (1.230 and 0.983) gave band A 79 um less, which placement then
# filled even less (bands_r30). The beat half of u_scheduler_port is taken
# at the share of its flip-flops placed in band A.
set band_a_share {
  u_write_ingress 1.0 u_merge 1.0 u_read_return 1.0 u_scheduler_port 0.3
  u_wbuf_lo 1.0 u_wbuf_par 1.0 u_wbuf_hi 1.0 u_rbuf_lo 1.0 u_rbuf_par 1.0 u_rbuf_hi 1.0
  u_request_table 0.0 u_check_cache 0.0 u_registers 0.0 u_alarms 0.0
  u_cword_0 0.0 u_cpar_0 0.0 u_cword_1 0.0 u_cpar_1 0.0 u_clock_divider 0.0
  u_core_reset_sync 0.0 u_reg_reset_sync 0.0 u_reg_reset_core_sync 0.0 u_core_reset_seen 0.0 u_reg_reset_seen 0.0
}
set band_a_factor [expr {375000.0 / 223752.5}]
set band_b_factor [expr {577000.0 / 618108.3}]

set units [dict get [json::json2dict [exec cat $report_dir/1_synth_units.json]] units]
set band_a_synth 0.0
set band_b_synth 0.0
dict for {unit fields} $units {
  if {![dict exists $band_a_share $unit]} {
    error "floorplan: unit $unit has no band"
  }
  set area [dict get $fields area_um2]
  set share [dict get $band_a_share $unit]
  set band_a_synth [expr {$band_a_synth + $share * $area}]
  set band_b_synth [expr {$band_b_synth + (1 - $share) * $area}]
}
foreach unit [dict keys $band_a_share] {
  if {![dict exists $units $unit]} {
    error "floorplan: unit $unit is not in the unit statistics"
  }
}
set band_a_cells [expr {$band_a_factor * $band_a_synth}]
set band_b_cells [expr {$band_b_factor * $band_b_synth}]
set free_m2_n [expr {2 * ($core_width - [width $cword_0] - [width $cpar_0]) * [height $cword_0]}]
set band_a [expr {$band_a_cells / ($band_a_cells + $band_b_cells) * ($band_total + $free_m2_n / $core_width)}]
set row_s_y $pin_strip
set row_m1_y [snap [expr {$row_s_y + [height $wbuf_lo] + $band_a}] $row_height]
# Abutted, rows M1 and M2 put the macros' Metal4 supply pins of opposite
# nets edge to edge and break NW.b1 at their wells (signoff_r20), so one
# row lies between them (route_r22).
set row_gap $row_height
set row_m2_y [expr {$row_m1_y + [height $rbuf_lo] + $row_gap}]
set row_n_y [expr {$core_height - [height $cword_1]}]
set band_b [expr {$row_n_y - $row_m2_y - [height $cword_0]}]

# columns, with channels aligned in rows S and M1
set west_x 0.0
set middle_x [snap [expr {[width $wbuf_lo] + $channel_c1}] $site_width]
set east_x [expr {floor(($core_width - [width $wbuf_hi]) / $site_width) * $site_width}]
set c1_west [width $wbuf_lo]
set c1_east $middle_x
set c2_west [expr {$middle_x + [width $wbuf_par]}]
set c2_east $east_x

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]]
}

# Row S and row M2 face up and row M1 and row N face down, so that every
# macro has its pins towards the band that uses them.
place_at $wbuf_lo $west_x $row_s_y MX
place_at $wbuf_par $middle_x $row_s_y MX
place_at $wbuf_hi $east_x $row_s_y MX
place_at $rbuf_lo $west_x $row_m1_y R0
place_at $rbuf_par $middle_x $row_m1_y R0
place_at $rbuf_hi $east_x $row_m1_y R0
place_at $cword_0 $west_x $row_m2_y MX
# Flush east, u_cpar_0 leaves the free part of row M2 beside C2 instead of
# a pocket east of it, whose band B cells reached band A over u_cpar_0 and
# u_rbuf_hi on Metal5 alone (route_r19, route_r23).
set cpar_0_x [expr {floor(($core_width - [width $cpar_0]) / $site_width) * $site_width}]
place_at $cpar_0 $cpar_0_x $row_m2_y MX
place_at $cword_1 $west_x $row_n_y R0
place_at $cpar_1 $east_x $row_n_y R0

# macro legality
set macros [list $wbuf_lo $wbuf_par $wbuf_hi $rbuf_lo $rbuf_par $rbuf_hi $cword_0 $cpar_0 $cword_1 $cpar_1]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "floorplan: [$inst getName] is rotated ([$inst getOrient])"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "floorplan: [$first getName] overlaps [$second getName]"
    }
  }
}

# The one-row gap between rows M1 and M2 is closed to routing on Metal1 to
# Metal4 wherever macros lie on both sides of it, as the macros themselves
# are; open, the router took it as a way between the channels, and global
# routing kept overflow at its mouths (route_r14, route_r16).
set gap_y1 [expr {$core_y + $row_m1_y + [height $rbuf_lo]}]
set gap_y2 [expr {$core_y + $row_m2_y}]
proc close_gap {x1 x2} {
  foreach name {Metal1 Metal2 Metal3 Metal4} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $::block $layer [dbu $x1] [dbu $::gap_y1] [dbu $x2] [dbu $::gap_y2]
  }
}
proc overlap {a b} {
  set x1 [expr {max([microns [[$a getBBox] xMin]], [microns [[$b getBBox] xMin]])}]
  set x2 [expr {min([microns [[$a getBBox] xMax]], [microns [[$b getBBox] xMax]])}]
  return [list $x1 $x2]
}
if {$row_gap > 0} { close_gap {*}[overlap $rbuf_lo $cword_0] }
if {$row_gap > 0} { close_gap {*}[overlap $rbuf_hi $cpar_0] }

# keep-outs
set halo 7.56
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channels C1 and C2 carry the band-to-band nets, so global placement keeps
# them free. Repair buffers may still go there later.
proc keep_free {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block \
    [dbu [expr {$::core_x + $x1}]] [dbu [expr {$::core_y + $y1}]] \
    [dbu [expr {$::core_x + $x2}]] [dbu [expr {$::core_y + $y2}]]]
  $blockage setSoft
}

set row_s_top [expr {$row_s_y + [height $wbuf_lo]}]
set row_m2_top [expr {$row_m2_y + [height $cword_0]}]
keep_free $c1_west $row_s_y $c1_east $row_s_top
keep_free $c2_west $row_s_y $c2_east $row_s_top
keep_free $c1_west $row_m1_y $c1_east $row_m2_top
keep_free $c2_west $row_m1_y $c2_east $row_m2_top

# south pins, byte 0 at the west end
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

set pin_size {0.2 0.72}
set track 0.48
set pitch [expr {$core_width / [llength $south]}]
set index 0
foreach name $south {
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: no port $name"
  }
  set x [snap [expr {$core_x + ($index + 0.5) * $pitch}] $track]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] \
    -pin_size $pin_size -force_to_die_boundary
  incr index
}

# north pins, in the free parts of row N
proc spread_north {names x1 x2} {
  set pitch [expr {($x2 - $x1) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [snap [expr {$::core_x + $x1 + ($index + 0.5) * $pitch}] $::track]
    place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x $::die_height] \
      -pin_size $::pin_size -force_to_die_boundary
    incr index
  }
}

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $::south && $name ni $names} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

set handshakes [ports_like {arb_* sch_*}]
set registers [ports_like {rst_n reg_rst_n scan_* alarm_* axi_*}]
set west_free [expr {[width $cword_1] + $halo}]
spread_north $handshakes $west_free $c2_west

# The clock pin sits above channel C2, where the trunk comes down, with the
# register clock enable beside it for the clock gate. It is a Metal4 pin at
# the trunk's width, so that the clk net is one Metal4 wire down to the root
# buffer and a via stack onto its input.
set spine_x [expr {($c2_west + $c2_east) / 2}]
set clk_x [snap [expr {$core_x + $spine_x}] $track]
place_pin -pin_name clk -layer Metal4 -location [list $clk_x $die_height] \
  -pin_size {0.4 0.72} -force_to_die_boundary
spread_north reg_clk_en [expr {$spine_x + 8}] [expr {$spine_x + 12}]
spread_north $registers [expr {$east_x + [width $cpar_1] + $halo}] $core_width

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
  incr placed
}

# summary
set channel [open $report_dir/2_floorplan.txt w]
puts $channel [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $channel [format "pin strip %.2f, band A %.2f, band B %.2f um" $pin_strip [expr {$row_m1_y - $row_s_top}] $band_b]
puts $channel [format "band A units %.0f um2 x %.4f = %.0f um2, band B units %.0f um2 x %.4f = %.0f um2" \
  $band_a_synth $band_a_factor $band_a_cells $band_b_synth $band_b_factor $band_b_cells]
puts $channel [format "band A share %.4f, band A %.2f um before the row grid" \
  [expr {$band_a_cells / ($band_a_cells + $band_b_cells)}] $band_a]
puts $channel [format "channel C1 %.2f, C2 %.2f um, C1 open to band B %.2f um" \
  [expr {$c1_east - $c1_west}] [expr {$c2_east - $c2_west}] [expr {$c1_east - [width $cword_0]}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $channel [format "%-24s %-32s %-3s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts $channel "ports placed $placed, south [llength $south]"
close $channel
puts [exec cat $report_dir/2_floorplan.txt]

write_db $out_dir/2_floorplan.odb
