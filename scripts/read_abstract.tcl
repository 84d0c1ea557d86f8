# Reads an abstract as a top level would, and counts what it holds
read_lef $::env(TECH_LEF)
foreach lef $::env(LIBRARY_LEFS) {
    read_lef $lef
}
read_lef $::env(ABSTRACT_LEF)

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $::env(TOP)]
if {$master eq "NULL"} {
    puts "abstract: no master $::env(TOP)"
    exit 1
}

# One placed instance in a block of its own
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
set inst [odb::dbInst_create $block $master u_$::env(TOP)]
$inst setLocation 0 0
$inst setPlacementStatus PLACED
set box [$inst getBBox]
puts "abstract: instance [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"

# The spacing that a wide, long neighbour needs on each routing layer
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts "abstract: spacing [$layer getName] [$layer getSpacing 100000000 100000000]"
    }
}

# Pin shapes and obstructions by layer
set pins 0
foreach mterm [$master getMTerms] {
    incr pins
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            incr pin_shapes([[$shape getTechLayer] getName])
        }
    }
}
puts "abstract: pins $pins"
foreach shape [$master getObstructions] {
    incr obstructions([[$shape getTechLayer] getName])
}
foreach layer [lsort [array names pin_shapes]] {
    puts "abstract: pin_shapes $layer $pin_shapes($layer)"
}
foreach layer [lsort [array names obstructions]] {
    puts "abstract: obstructions $layer $obstructions($layer)"
}
