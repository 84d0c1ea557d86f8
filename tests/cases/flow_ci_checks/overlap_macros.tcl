# Move the second SRAM 5 um into the first
set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}}]]
set first [$block findInst [lindex $macros 0]]
set second [$block findInst [lindex $macros 1]]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 5000}] $y
$second setPlacementStatus FIRM
