# ECO: the cones of the new and changed registers copied into the routed database
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl
source $::env(FLOW_DIR)/flow/eco_common.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# Start state, which the later stages compare with
eco_write_snapshot $block $results/eco_start.tsv

source $::env(ECO_PLAN)

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco_net_[string map {. _ [ _ ] _ $ _ / _} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

# New registers, as their scan twins
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "eco: no net scan_en"
}
set added [list]
foreach {name master clock qn} $eco_new_registers {
    if {[$block findInst $name] ne "NULL"} {
        error "eco: the new register $name is in the database already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [eco_db_name $name]]
    if {$qn ne ""} {
        [$inst findITerm QN] connect [eco_net $qn]
    }
    [$inst findITerm SE] connect $scan_enable
    lappend added $name
}

# Cone inputs: register outputs, ports behind their buffers, macro pins
set joined 0
foreach {cone_net kind args} $eco_cone_inputs {
    switch $kind {
        register -
        macro {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: the cone input $name is not in the database"
            }
            set net [output_net $inst $pin]
        }
        port {
            set port [$block findBTerm [lindex $args 0]]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "eco: no net at port [lindex $args 0]"
            }
            set net [$port getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm Y] getNet]
                }
            }
        }
        default {
            error "eco: cone input $cone_net of kind $kind"
        }
    }
    set eco_input_net($cone_net) $net
    incr joined
}

proc cone_net {name} {
    global eco_input_net
    if {[info exists eco_input_net($name)]} {
        return $eco_input_net($name)
    }
    return [eco_net $name]
}

# Copied cells
foreach {name master pins} $eco_cells {
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $cell_master [eco_db_name $name]]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect [cone_net $net]
    }
    lappend added $name
}

# The D pins of new and changed registers move to the copied cones
set released [list]
set changed [list]
foreach {name net} $eco_changed_registers {
    set inst [$block findInst $name]
    set d [$inst findITerm D]
    set old [$d getNet]
    if {$old ne "NULL"} {
        lappend released [$old getName]
        $d disconnect
    }
    $d connect [cone_net $net]
    if {[lsearch -exact $added $name] < 0} {
        lappend changed $name
    }
}

# Gates that no longer drive anything, back from the released D nets
proc kept {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG|fakeram|TAPCELL|FILLER|DECAP)} $master]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

set removed [list]
while {[llength $released] > 0} {
    set released [lassign $released name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver "NULL"
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded || $driver eq "NULL" || [kept $driver]} {
        continue
    }
    set inputs [list]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed "[eco_plain_name [$driver getName]] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend released {*}$inputs
}

# Every copied net has exactly one driver
set faults 0
foreach net [$block getNets] {
    if {![string match eco_net_* [$net getName]]} {
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        puts "eco: net [$net getName] has $drivers drivers"
        incr faults
    }
}
if {$faults > 0} {
    error "eco: $faults copied nets without one driver"
}

# Report
set report [open $reports/eco_cones.txt w]
puts $report "cells added: [llength $added]"
puts $report "cells removed: [llength $removed]"
puts $report "cells resized: 0"
puts $report "cone inputs joined: $joined"
puts $report "new registers: [expr {[llength $eco_new_registers] / 4}]"
puts $report "changed registers: [llength $changed]"
foreach name $changed {
    puts $report "  changed $name"
}
puts $report "added:"
foreach name $added {
    puts $report "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $report "removed:"
foreach line $removed {
    puts $report "  $line"
}
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $changed] registers changed"

write_db $results/1_cones.odb
write_def $results/1_cones.def
