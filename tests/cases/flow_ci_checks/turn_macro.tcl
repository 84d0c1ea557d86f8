# Turn the west alignment SRAM on its side
set inst [$block findInst u_align.u_even_bank.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
