# Hold cells of the final layout by what their fanout reaches: scan inputs or functional pins
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef} {
    read_lef $platform/lef/$lef
}

proc fail {text} {
    puts "FAIL hold cells: $text"
    exit 1
}

# Instances of the tree before any repair
set tree_def $::env(TREE_DEF)
if {![file exists $tree_def]} {
    fail "no tree DEF $tree_def"
}
set earlier [dict create]
set file [open $tree_def]
set inside 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> instance]} {
        dict set earlier [string map {\\ {}} $instance] 1
    }
}
close $file
if {[dict size $earlier] == 0} {
    fail "$tree_def has no components"
}

read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Endpoint kind of a sink pin; an empty kind means the cone goes on through the cell.
proc sink_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return functional
    }
    if {[string match SDF* $cell] || [string match ICG* $cell]} {
        switch $pin {
            SI { return scan_input }
            SE { return scan_enable }
            CLK { return clock }
            default { return functional }
        }
    }
    if {[string match DFF* $cell] || [string match DHL* $cell] || [string match DLL* $cell]} {
        return [expr {$pin eq "CLK" ? "clock" : "functional"}]
    }
    return ""
}

# Kinds of endpoint that a net's fanout cone reaches, remembered per net
set cones [dict create]
proc cone {net} {
    set key [$net getName]
    if {[dict exists $::cones $key]} {
        return [dict get $::cones $key]
    }
    dict set ::cones $key {}
    set kinds [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set kinds [expr {[string match scan_out* [$bterm getName]] ? "scan_output" : "functional"}] 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
            continue
        }
        set kind [sink_kind $iterm]
        if {$kind ne ""} {
            dict set kinds $kind 1
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach reached [cone [$output getNet]] {
                    dict set kinds $reached 1
                }
            }
        }
    }
    set found [lsort [dict keys $kinds]]
    dict set ::cones $key $found
    return $found
}

# Two sets of cells: those new since the tree, named hold<N> by the repair or
# of an HB delay master, as the hold-area check counts them; and every HB cell
# of the final layout, which adds the tree's and placement's buffers that the
# repair resized to HB.
proc figure {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

set scopes {new "new since the tree" delay "every HB delay cell"}
set counts [dict create]
set areas [dict create]
set micron [$block getDbUnitsPerMicron]
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    }
    set name [$inst getName]
    set members [list]
    if {![dict exists $earlier $name] && ([regexp {^hold\d+$} $name] || [string match HB* $master])} {
        lappend members new
    }
    if {[string match HB* $master]} {
        lappend members delay
    }
    if {[llength $members] == 0} {
        continue
    }

    set kinds [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach reached [cone [$iterm getNet]] {
                dict set kinds $reached 1
            }
        }
    }
    set scan [expr {[dict exists $kinds scan_input] || [dict exists $kinds scan_enable] || [dict exists $kinds scan_output]}]
    set functional [dict exists $kinds functional]
    set group [expr {$scan && $functional ? "both" : ($scan ? "scan_only" : ($functional ? "functional_only" : "neither"))}]
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $micron / $micron}]
    foreach scope $members {
        foreach key [concat [list $group all] [dict keys $kinds]] {
            dict incr counts $scope,$key
            dict set areas $scope,$key [expr {[figure $areas $scope,$key] + $area}]
        }
    }
}
if {$scan_flops == 0} {
    fail "$::env(DEF_FILE) has no scan flip-flops"
}

# Report
set out [open $::env(REPORT) w]
puts $out "Hold cells of $::env(DEF_FILE) by the endpoints of their fanout cone"
puts $out ""
puts $out "The cone of a cell is followed through every combinational cell to flip-flop, clock-gate"
puts $out "and SRAM pins and the block's outputs. Scan pins are SI and SE of the scan flip-flops and"
puts $out "clock gates and the scan_out ports; functional pins are every other data pin, the SRAM"
puts $out "inputs and the other outputs. The tree before repair is $tree_def."
puts $out ""
puts $out [format "%-34s %22s %22s" "" [dict get $scopes new] [dict get $scopes delay]]
puts $out [format "%-34s %10s %11s %10s %11s" group cells area_um2 cells area_um2]
foreach {key text} {scan_only "scan pins only" functional_only "functional pins only" both "scan and functional pins"
                    neither "no pin" all "all" scan_input "reaching an SI pin" scan_enable "reaching an SE pin"
                    scan_output "reaching a scan_out port" functional "reaching a functional pin"} {
    if {$key eq "scan_input"} {
        puts $out ""
    }
    puts $out [format "%-34s %10d %11.1f %10d %11.1f" $text [figure $counts new,$key] [figure $areas new,$key] \
        [figure $counts delay,$key] [figure $areas delay,$key]]
}
close $out
puts "hold cells: [figure $counts new,all] new ([figure $counts new,scan_input] reach an SI pin),\
    [figure $counts delay,all] HB cells ([figure $counts delay,scan_input] reach an SI pin), written to $::env(REPORT)"
