# Move the second alignment SRAM 5 um into the first
set first [$block findInst u_align.u_even_bank.u_macro]
set second [$block findInst u_align.u_odd_bank.u_macro]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 5000}] $y
$second setPlacementStatus FIRM
