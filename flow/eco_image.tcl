# Picture of a metal fix: the rerouted nets over the cells around them
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Changed nets and the cells they join
set nets {}
set stream [open $::env(NETS)]
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] action name
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne ""} {
        lappend nets $net
    }
}
close $stream
if {[llength $nets] == 0} {
    error "eco picture: no listed net is in the layout"
}

# Window: the nets' extent with a margin
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set box {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set bbox [[$iterm getInst] getBBox]
        set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq {}} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                         [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
}
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
lassign $box x1 y1 x2 y2
set area [list [expr {($x1 - $margin) * $scale}] [expr {($y1 - $margin) * $scale}] \
              [expr {($x2 + $margin) * $scale}] [expr {($y2 + $margin) * $scale}]]

# Only the changed nets keep their wiring in the picture.
foreach net [$block getNets] {
    if {[lsearch -exact $nets $net] < 0 && ![$net isSpecial]} {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
}

save_image -area $area -resolution 0.08 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false} \
    -display_option {Layers/M1 false} \
    $::env(IMAGE)
