# the output of a spare nor2 of island 01 joined to a functional net with loads
set target ""
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_nor2_1"} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    set target $net
    break
  }
}
if {$target eq ""} {
  error "case: no functional nor2_1 output with loads"
}
set spare [$block findInst spare_01_nor2_1_0]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $target
$spare setDoNotTouch 1
puts "case: [$spare getName]/Y on [$target getName]"
