# Turn the west alignment SRAM on its side
set inst [$block findInst u_align.u_even_bank.u_macro]
$inst setOrient R90
