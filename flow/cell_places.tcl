read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set dbu [$block getDbUnitsPerMicron]

# instance, master, centre in core microns, whether it drives a clock net,
# and for a clock driver its kind: gate (an integrated clock gate), leaf (a
# buffer with a flip-flop, latch or macro on its clock net) or tree (a
# buffer that drives only other clock cells)
set out [open $::env(PLACES) w]
puts $out "instance\tmaster\tx_um\ty_um\tclock_driver\tclock_kind"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - $x0) / $dbu}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - $y0) / $dbu}]
  set master [[$inst getMaster] getName]
  set clock 0
  set kind -
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
      if {[string match *lgcp* $master]} {
        set kind gate
      } else {
        if {$kind eq "-"} {
          set kind tree
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [regexp {sdfrbp|dfrbp|dllrq|^RM_} [[[$load getInst] getMaster] getName]]} {
            set kind leaf
          }
        }
      }
    }
  }
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%d\t%s" [$inst getName] $master $x $y $clock $kind]
}
close $out
