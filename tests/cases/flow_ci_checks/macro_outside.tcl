# Push the westmost SRAM 2 um past the west core edge
set west {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && ($west eq "" || [lindex [$inst getLocation] 0] < [lindex [$west getLocation] 0])} {
        set west $inst
    }
}
lassign [$west getLocation] x y
$west setPlacementStatus PLACED
$west setLocation [expr {$x - 2000}] $y
$west setPlacementStatus FIRM
