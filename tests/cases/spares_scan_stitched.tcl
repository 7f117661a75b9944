# A spare flip-flop of island 02 put into a scan chain: it takes the scan
# input of a flop whose SCD comes from another flop's Q, on scan_en, and
# its Q feeds that flop's SCD. Before the scan stage any flop will do.
set next ""
set chained ""
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} continue
  if {$next eq ""} {
    set next $inst
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      set chained $inst
    }
  }
  if {$chained ne ""} {
    set next $chained
    break
  }
}
if {$next eq ""} {
  error "case: no functional scan flop"
}
set spare [$block findInst spare_02_sdfrbp_1_1]
set scan_data [$next findITerm SCD]
set chain_net [$scan_data getNet]
set stitch [odb::dbNet_create $block case_scan_stitch]
$spare setDoNotTouch 0
[$block findNet spare_02_lo] setDoNotTouch 0
foreach {pin net} [list SCD $chain_net SCE [[$block findBTerm scan_en] getNet]] {
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect $net
}
[$spare findITerm Q] connect $stitch
$scan_data disconnect
$scan_data connect $stitch
$spare setDoNotTouch 1
[$block findNet spare_02_lo] setDoNotTouch 1
puts "case: [$spare getName] between [$chain_net getName] and [$next getName]/SCD"
