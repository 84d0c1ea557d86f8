# Push the west alignment SRAM 2 um past the west core edge
set inst [$block findInst u_align.u_even_bank.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 2000}] $y
$inst setPlacementStatus FIRM
