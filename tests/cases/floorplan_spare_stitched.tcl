# a spare flip-flop stitched in at the end of chain 0
set spare ""
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]] && [[$inst getMaster] getName] eq $scan_flop} {
    set spare $inst
    break
  }
}
$spare setDoNotTouch 0
foreach name {SCD SCE} {
  [[$spare findITerm $name] getNet] setDoNotTouch 0
}
set out [$block findBTerm "scan_out\[0\]"]
set last [$out getNet]
$out disconnect
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $last
[$spare findITerm SCE] disconnect
[$spare findITerm SCE] connect [[$block findBTerm scan_en] getNet]
set link [odb::dbNet_create $block case_spare_link]
[$spare findITerm Q] connect $link
$out connect $link
puts "case: [$spare getName] stitched in at the end of chain 0"
