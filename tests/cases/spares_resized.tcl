# a spare nand2_1 of island 00 swapped for a nand2_2
set inst [$block findInst spare_00_nand2_1_2]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
$inst setDoNotTouch 1
puts "case: [$inst getName] is now a [[$inst getMaster] getName]"
