# Metal fix: the change list applied to the routed database of the release
source $::env(FLOW_DIR)/flow/libraries.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $::env(ECO_RESULTS)/reports
file mkdir $reports

# The layout's names carry DEF escapes; the list has none.
proc layout_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [layout_name $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL" && $object ne ""} {
            return $object
        }
    }
    error "eco: $kind $name is not in the database"
}

# Change list
set lines {}
set stream [open $::env(ECO_CHANGES)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] < 5} {
        error "eco: cannot read change line '$line'"
    }
    lappend lines $fields
}
close $stream

# Each pin leaves its net for the listed one. A revision line keeps both
# nets' wiring, since only the tie end of the bit's net changes.
set rerouted {}
set spliced {}
set report [open $reports/eco_apply.txt w]
foreach fields $lines {
    lassign $fields kind instance pin from to
    if {$kind ni {connect cut revision}} {
        error "eco: unknown change kind $kind"
    }
    set inst [find_object Inst $instance]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: $instance has no pin $pin"
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" || $net eq "" ? "(open)" : [$net getName]}]
    if {$now ne [layout_name $from] && $now ne $from} {
        error "eco: $instance/$pin is on $now, not on $from as listed"
    }
    set target [find_object Net $to]

    # Spare cells, revision ties and their nets are dont_touch against repair.
    # The flag is lifted for the edit alone and set back as it was.
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch] $target [$target isDoNotTouch]]
    foreach {object flag} $held {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $target
    foreach {object flag} $held {
        $object setDoNotTouch $flag
    }
    puts $report [format "%-9s %-44s %-3s %s -> %s" $kind $instance $pin $now [$target getName]]
    foreach name [list [$net getName] [$target getName]] {
        if {$kind eq "revision"} {
            if {$name ni $spliced} {
                lappend spliced $name
            }
        } elseif {$name ni $rerouted} {
            lappend rerouted $name
        }
    }
}

# Old wiring of the rerouted nets
foreach name $rerouted {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
puts $report "rerouted nets: [llength $rerouted]"
puts $report "spliced nets: [llength $spliced]"
close $report

set stream [open $::env(ECO_RESULTS)/eco_nets.txt w]
foreach name $rerouted {
    puts $stream "reroute\t$name"
}
foreach name $spliced {
    puts $stream "splice\t$name"
}
close $stream

write_db $::env(ECO_RESULTS)/1_apply.odb
write_def $::env(ECO_RESULTS)/1_apply.def
write_verilog $::env(ECO_RESULTS)/1_apply.v
