# Turn the first SRAM on its side
set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}}]]
set inst [$block findInst [lindex $macros 0]]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
