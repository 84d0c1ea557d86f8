# ECO: the start database's cells and connections, written once and compared by each stage

proc eco_write_snapshot {block path} {
    set out [open $path w]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        puts $out "inst\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]"
    }
    foreach net [$block getNets] {
        puts $out "net\t[$net getName]\t[lsort [eco_pins $net]]"
    }
    close $out
}

proc eco_pins {net} {
    set pins [list]
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return $pins
}

# Reads the snapshot into the arrays start_inst(name) {master x y orient} and
# start_net(name) {pins}
proc eco_read_snapshot {path} {
    global start_inst start_net
    set in [open $path]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "inst"} {
            set start_inst([lindex $fields 1]) [lrange $fields 2 end]
        } else {
            set start_net([lindex $fields 1]) [lindex $fields 2]
        }
    }
    close $in
}

# Start cells that moved or changed orientation
proc eco_moved_cells {block} {
    global start_inst
    set moved [list]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists start_inst($name)]} {
            continue
        }
        lassign $start_inst($name) master x y orient
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
            lappend moved "$name ($x $y $orient) -> ($now_x $now_y [$inst getOrient])"
        }
    }
    return $moved
}

# Nets whose pins differ from the start, or that are new, or that reach a new,
# resized or moved cell
proc eco_changed_nets {block} {
    global start_inst start_net
    set changed [list]
    foreach net [$block getNets] {
        set name [$net getName]
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        if {![info exists start_net($name)] || [lsort [eco_pins $net]] ne $start_net($name)} {
            lappend changed $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![info exists start_inst($inst_name)]} {
                lappend changed $net
                break
            }
            lassign $start_inst($inst_name) master x y orient
            lassign [$inst getLocation] now_x now_y
            if {[[$inst getMaster] getName] ne $master || $now_x != $x || $now_y != $y} {
                lappend changed $net
                break
            }
        }
    }
    return $changed
}

# Cells added, removed, resized and moved against the start
proc eco_figures {block} {
    global start_inst
    set now [dict create]
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set now $name 1
        if {![info exists start_inst($name)]} {
            if {![regexp {^FILLER} [[$inst getMaster] getName]]} {
                incr added
            }
        } elseif {[lindex $start_inst($name) 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    set removed 0
    foreach name [array names start_inst] {
        if {![dict exists $now $name]} {
            incr removed
        }
    }
    return [list $added $removed $resized [llength [eco_moved_cells $block]]]
}

# Instance names as the database keeps those read from the netlist, with the
# brackets of a flattened register name escaped, and back. A new register made
# under the plain name is written to the DEF as a bus bit, and the extracted
# parasitics then name an instance that the netlist does not have.
proc eco_db_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_plain_name {name} {
    return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}
