# Scan chains as the plan $scan_plan orders them; scan_out leaves its tie cell
set block [ord::get_db_block]
source $scan_plan
source $::env(FLOW_DIR)/flow/spare_cells.tcl
release_spare_flops

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set released [list]
foreach {index domain flops} $scan_chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: no ports for chain $index"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }

    # Placement gives every port a buffer, so a stitch after it starts
    # behind the input buffer and ends ahead of the output buffer.
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm Y] getNet]
        }
    }

    foreach name $flops {
        if {![dict exists $by_name $name]} {
            error "scan: chain $index names $name, which is not in the design"
        }
        set inst [dict get $by_name $name]
        set scan_input [$inst findITerm SI]
        set previous [$scan_input getNet]
        if {$previous ne "NULL"} {
            lappend released [$previous getName]
            $scan_input disconnect
        }
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan"]
            $output connect $net
        }
    }

    # The RTL's scan_out buffers are fed by a tie cell; an output buffer of
    # placement is fed by the chain.
    set tied [$scan_out getNet]
    set driver [expr {$tied eq "NULL" ? "NULL" : [driver_of $tied]}]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set feed [driver_of [$input getNet]]
        if {$feed ne "NULL" && ![string match TIE* [[$feed getMaster] getName]]} {
            lappend released [[$input getNet] getName]
            $input disconnect
            $input connect $net
            continue
        }
    }

    # The RTL ties scan_out low; that tie cell goes with its net.
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set cell [$iterm getInst]
            if {[string match TIE* [[$cell getMaster] getName]]} {
                odb::dbInst_destroy $cell
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
}

# Buffers and inverters that fed only the old chain order
set removed 0
while {[llength $released] > 0} {
    set released [lassign $released name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        lappend released [$input getName]
    }
    incr removed
}
puts "scan: [expr {[llength $scan_chains] / 3}] chains stitched, $removed unloaded buffers removed"
keep_spares
