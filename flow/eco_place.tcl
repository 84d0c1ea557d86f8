# ECO: the new cells placed near their loads, every start cell locked
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl
source $::env(FLOW_DIR)/flow/eco_common.tcl

set results $::env(RESULTS)
read_db $results/1_cones.odb
eco_read_snapshot $results/eco_start.tsv
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start cells and new cells
set new_cells [list]
foreach inst [$block getInsts] {
    if {[info exists start_inst([$inst getName])]} {
        set status([$inst getName]) [$inst getPlacementStatus]
    } else {
        lappend new_cells $inst
    }
}

# Each new cell at the centroid of the placed cells it connects to. Cells
# that reach only other new cells wait for them, round by round.
set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
    set placed_now [list]
    set still [list]
    foreach inst $waiting {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0
                || [llength [$net getITerms]] > $max_fanout} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                    continue
                }
                lassign [centre $neighbour] cx cy
                set x [expr {$x + $cx}]
                set y [expr {$y + $cy}]
                incr count
            }
        }
        if {$count == 0} {
            lappend still $inst
            continue
        }
        set master [$inst getMaster]
        lappend placed_now [list $inst [expr {$x / $count - [$master getWidth] / 2}] \
            [expr {$y / $count - [$master getHeight] / 2}]]
    }
    if {[llength $placed_now] == 0} {
        break
    }
    foreach entry $placed_now {
        lassign $entry inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}
if {[llength $waiting] > 0} {
    error "eco: [llength $waiting] new cells connect to no placed cell, such as [[lindex $waiting 0] getName]"
}

# Legalise the new cells alone
foreach name [array names status] {
    [$block findInst $name] setPlacementStatus LOCKED
}
set_dont_use $dont_use_cells
detailed_placement
foreach name [array names status] {
    [$block findInst $name] setPlacementStatus $status($name)
}
check_placement -verbose

# A copied input on a signal that the release buffers takes the nearest copy:
# the net itself or the output of a buffer that it drives, through buffers
# of the release only, so that no new load hangs on a distant root (reset,
# scan enable).
proc buffered_copies {net} {
    global start_inst
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![info exists start_inst([$inst getName])]
                || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [$output getSigType] eq "SIGNAL" && [lsearch -exact $copies $output] < 0} {
                lappend copies $output
                lappend queue $output
            }
        }
    }
    return $copies
}

proc driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

set tapped 0
foreach inst $new_cells {
    lassign [centre $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![info exists start_net([$net getName])]} {
            continue
        }
        set best $net
        set best_distance -1
        foreach copy [buffered_copies $net] {
            set where [driver_centre $copy]
            if {$where eq {}} {
                continue
            }
            lassign $where cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr tapped
        }
    }
}
puts "eco: $tapped copied inputs moved to a nearer buffered copy of their signal"

set moved [eco_moved_cells $block]
if {[llength $moved] > 0} {
    puts [join [lrange $moved 0 19] \n]
    error "eco: [llength $moved] start cells moved"
}

puts "eco: [llength $new_cells] new cells placed, no start cell moved"

write_db $results/2_place.odb
write_def $results/2_place.def
