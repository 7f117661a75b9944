source tech/kit.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set_thread_count $::env(NUM_THREADS)
file mkdir $report_dir

# A constraint that matches nothing, or an endpoint left open, stops the flow.
proc read_checked_constraints {roles sdc_files} {
  utl::teeStringBegin
  set failed [catch {read_kit_sdc $roles $sdc_files} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] STA warnings in $sdc_files, first: [lindex $warnings 0]"
  }

  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  set text [string trim [without_spare_clocks $text]]
  if {$text ne ""} {
    error "constraints: check_setup is not clean for $sdc_files"
  }
}

# The spare flip-flops' clock pins are tied low, so check_setup lists them
# as unclocked register pins. The list is taken out of its report only
# when every pin in it is the clock pin of a spare flip-flop; any other
# unclocked pin leaves the whole list in, and the reader stops.
proc without_spare_clocks {text} {
  set lines [split $text \n]
  set kept {}
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
      set pins [lrange $lines [expr {$index + 1}] [expr {$index + $count}]]
      set spares 0
      foreach pin $pins {
        set pin [string trim $pin]
        if {[string match $::spare_pattern $pin] && [regexp {^[^/]+/CLK$} $pin]} {
          set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
          if {$inst ne "NULL" && [[$inst getMaster] getName] eq $::scan_flop} {
            incr spares
          }
        }
      }
      if {[llength $pins] == $count && $spares == $count} {
        incr index [expr {$count + 1}]
        continue
      }
    }
    lappend kept $line
    incr index
  }
  return [join $kept \n]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc report_cell_count {file} {
  set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
      sg13g2_buf_* { dict incr counts buffers }
      sg13g2_inv_* { dict incr counts inverters }
      sg13g2_tie* { dict incr counts ties }
      sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
      sg13g2_*lgcp* { dict incr counts clock_gates }
    }
  }
  set channel [open $file w]
  dict for {key value} $counts {
    puts $channel [format "%-22s %d" $key $value]
  }
  set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
  puts $channel [format "%-22s %d" cells_without_buffers $logic]
  puts $channel [format "%-22s %.1f" cell_area_um2 $cell_area]
  puts $channel [format "%-22s %.1f" macro_area_um2 $macro_area]
  close $channel
  puts [exec cat $file]
}
