# a spare of island 03 moved three sites west
set inst [$block findInst spare_03_inv_2_1]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 3 * $site_width}] $y
$inst setPlacementStatus FIRM
puts "case: [$inst getName] moved to [ord::dbu_to_microns [expr {$x - 3 * $site_width}]]"
