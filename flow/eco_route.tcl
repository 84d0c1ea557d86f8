# Metal fix: the changed nets routed with every other net held as it was
# The router rips up and moves neighbours of a net it routes, whatever their
# wire type, so this session turns every other net into a special net with
# its shapes as special wires, which the router never touches. It serves only
# to route: the changed nets' wiring is spliced into the patched DEF after.
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_def $::env(ECO_RESULTS)/1_splice.def
set block [ord::get_db_block]
set reports $::env(ECO_RESULTS)/reports

# Nets to route
set rerouted {}
set stream [open $::env(ECO_RESULTS)/eco_nets.txt]
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] action name
    if {$action eq "reroute"} {
        lappend rerouted $name
    }
}
close $stream
if {[llength $rerouted] == 0} {
    error "eco: no net to route"
}

# Held nets
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $rerouted [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
puts "eco: [llength $rerouted] nets to route, $held nets held"

# Routing on M2 to M5
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

write_def $::env(ECO_RESULTS)/2_routed_nets.def
