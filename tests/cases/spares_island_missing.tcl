# every cell of island 10 taken out, its tie nets left
foreach side {lo hi} {
  [$block findNet spare_10_$side] setDoNotTouch 0
}
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_10_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr count
  }
}
puts "case: $count cells of island 10 removed"
