# Scan chains as the stitch plan orders them; scan_out leaves its tie cell
set block [ord::get_db_block]
source $::env(RESULTS)/scan_chains.tcl

set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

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

    foreach name $flops {
        if {![dict exists $by_name $name]} {
            error "scan: chain $index names $name, which is not in the design"
        }
        set inst [dict get $by_name $name]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan"]
            $output connect $net
        }
    }

    # The RTL ties scan_out low; that tie cell goes with its net.
    set tied [$scan_out getNet]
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
puts "scan: [expr {[llength $scan_chains] / 3}] chains stitched"
