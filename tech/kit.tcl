set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# corners by role
set cell_lib(slow) $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typical) $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The kit characterizes its SRAMs at -55 C for the fast corner, against -40 C
# for the cells. The fast view is used as shipped and the difference is noted
# with every hold figure.
set sram_view(slow) slow_1p08V_125C
set sram_view(typical) typ_1p20V_25C
set sram_view(fast) fast_1p32V_m55C

set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}

proc sram_lef {master} {
  return $::kit_refs/sg13g2_sram/lef/$master.lef
}

proc sram_lib {master role} {
  return $::kit_refs/sg13g2_sram/lib/${master}_$::sram_view($role).lib
}

proc corner_libs {role} {
  set libs [list $::cell_lib($role)]
  foreach master $::sram_masters {
    lappend libs [sram_lib $master $role]
  }
  return $libs
}

# the kit's exclusion list for synthesis and repair
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_sdfbbp_1
  sg13g2_dfrbp_2
}
# Repair stages also leave out the weakest buffer: buf_1 repair buffers
# drove up to 288 fF of routed wire at 1.8 ns of slew (signoff_r20).
set repair_dont_use [concat $dont_use_cells sg13g2_buf_1]
set scan_flop sg13g2_sdfrbp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# Every spare cell and its island's tie nets have names that this pattern
# matches and no functional cell or net does. The scan stage, the scan
# checks and the tie clean-up leave them out.
set spare_pattern spare_*
set site CoreSite

# routing layers
set signal_layers Metal1-Metal5
set clock_layers Metal1-Metal5
set pin_layer_vertical Metal2

proc read_kit_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef [sram_lef $master]
  }
}

proc read_kit_libs {roles} {
  foreach role $roles {
    foreach lib [corner_libs $role] {
      read_liberty $lib
    }
  }
}

# One corner is read plainly. With several, each corner gets a scene of its
# own mode, so that the grade's derates stay apart (set_timing_derate has no
# corner of its own).
proc read_kit_sdc {roles sdc_files} {
  if {[llength $roles] == 1} {
    set ::grade_role $roles
    foreach sdc $sdc_files {
      read_sdc $sdc
    }
    return
  }
  foreach role $roles {
    set_mode $role
    set ::grade_role $role
    foreach sdc $sdc_files {
      read_sdc -mode $role $sdc
    }
  }
  foreach role $roles {
    set names {}
    foreach lib [corner_libs $role] {
      lappend names [file rootname [file tail $lib]]
    }
    define_scene $role -mode $role -liberty $names
  }
}

# tracks on the cell grid
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Extracted capacitance is scaled by corner, as sign-off does.
set rc_scale {slow 1.12 typical 1.0 fast 0.88}

# Wire and via parasitics fitted to the extraction of a routed run (see
# tech/wire_rc.tcl). The kit's rules for a minimum-width wire with one
# neighbour gave 0.135 fF/um and no via resistance, against 0.174 fF/um
# extracted at nominal scale, so estimates read 1.7 ns better than the
# routed design (route_r20).
proc set_kit_rc {{roles slow}} {
  source tech/wire_rc.tcl
  foreach role $roles {
    set scale [dict get $::rc_scale $role]
    set corner [expr {[llength $roles] > 1 ? [list -corner $role] : {}}]
    dict for {layer rc} $fitted_layer_rc {
      lassign $rc resistance capacitance
      set_layer_rc -layer $layer {*}$corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    dict for {via resistance} $fitted_via_rc {
      set_layer_rc -via $via {*}$corner -resistance $resistance
    }
    set_wire_rc -signal -layers {Metal2 Metal3} {*}$corner
    set_wire_rc -clock -layers {Metal4 Metal5} {*}$corner
  }
}

proc set_kit_routing {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
