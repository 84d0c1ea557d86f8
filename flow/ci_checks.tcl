# Checks on the globally placed design: constraints, macros and supplies
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_db $::env(RESULTS)/3_2_global.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# A test case's change to the design, to see the checks fail
if {[info exists ::env(CI_EDIT)] && $::env(CI_EDIT) ne ""} {
    source $::env(CI_EDIT)
}
set faults [list]

# Unconstrained endpoints of this mode
# Endpoints that a set_max_delay alone bounds (the reset inputs) have a slack
# and count as constrained. The list is judged against the other modes later.
set report $::env(RESULTS)/reports/ci_check_setup_$::env(CI_MODE).txt
check_setup -unconstrained_endpoints -verbose > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set unconstrained [list]
foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
        continue
    }
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 1 && [get_property $pins slack_max] < 1e29} {
        continue
    }
    lappend unconstrained $endpoint
}
set stream [open $::env(RESULTS)/reports/ci_unconstrained_$::env(CI_MODE).txt w]
puts $stream [join $unconstrained "\n"]
close $stream
puts "ci checks: [llength $unconstrained] endpoints unconstrained in mode $::env(CI_MODE)"

# Macros
# Each must be placed and fixed, inside the core, on the manufacturing grid,
# upright (R0 or MY) and clear of every other macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    lappend faults "[llength $macros] macros, not 10"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro $name is turned [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$other ne $inst && $width > 0 && $height > 0} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies
# Every power and ground pin of every cell must be on VDD or VSS.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
        lappend faults "supply $net has no block pin"
    }
}

foreach fault $faults {
    puts "CI FAULT: $fault"
}
if {[llength $faults] > 0} {
    error "ci checks: [llength $faults] faults"
}
puts "ci checks: constraints, [llength $macros] macros and supplies clean"
