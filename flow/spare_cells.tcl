# Spare-cell groups and revision ties: found by name, placed as fixed rows of
# cells, and kept from repair

# Instances of each spare group, by group name (g_spare_core[3].u_spare)
proc spare_groups {{domain {\w+}}} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^(g_spare_${domain}\\\[\\d+\\\]\\.u_spare)\\.u_\\w+$" $name -> group]} {
            dict lappend groups $group $inst
        }
    }
    return $groups
}

proc revision_ties {} {
    set ties [list]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {u_reg_file.u_revision.g_bit*} [string map {\\ {}} [$inst getName]]]} {
            lappend ties $inst
        }
    }
    return $ties
}

# A group's cells in one row, ties in the middle so that their nets stay short
proc row_order {insts} {
    set rank {u_flop_0 u_inv_0 u_nand_0 u_nor_0 u_aoi22 u_xor u_tie_low u_tie_high u_ao22 u_oai22 u_nor_1
              u_nand_1 u_inv_1 u_buf u_flop_1}
    return [lsort -command [list apply {{rank a b} {
        set ka [lsearch $rank [lindex [split [string map {\\ {}} [$a getName]] .] end]]
        set kb [lsearch $rank [lindex [split [string map {\\ {}} [$b getName]] .] end]]
        if {$ka == $kb} {
            return [string compare [$a getName] [$b getName]]
        }
        return [expr {$ka - $kb}]
    }} $rank] $insts]
}

# Places the cells side by side in the free sites of the row nearest to the
# point (um), as near to it as the row allows, and fixes them. Only fixed
# cells (macros, taps, earlier groups) count as taken, so the same works on a
# database whose other cells are still only globally placed.
proc place_row_group {insts x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }

    set taken [list]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [lsearch -exact $insts $inst] < 0} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set rows [list]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}] $row]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x0 [$box xMin]
        set x1 [expr {[$box xMax] - $width}]
        if {$x1 < $x0} {
            continue
        }
        set start [expr {$x0 + (($cx - $width / 2 - $x0) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * $site}]
                if {$left < $x0 || $left > $x1} {
                    continue
                }
                set right [expr {$left + $width}]
                set free 1
                foreach t $taken {
                    lassign $t tx0 ty0 tx1 ty1
                    if {$tx0 < $right && $left < $tx1 && $ty0 < [$box yMax] && [$box yMin] < $ty1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set at $left
                    foreach inst $insts {
                        $inst setOrient [$row getOrient]
                        $inst setLocation $at [$box yMin]
                        $inst setPlacementStatus FIRM
                        incr at [[$inst getMaster] getWidth]
                    }
                    return [list [expr {double($left) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
                }
            }
        }
    }
    error "spare cells: no free row near ($x, $y) for [llength $insts] cells"
}

# dont_touch on the spare cells, the revision ties and the groups' tie nets.
# The flip-flops are left free while the tree is built and the chains are
# stitched, since a dont_touch instance takes no new connection.
proc keep_spares {{flops 1}} {
    set block [ord::get_db_block]
    set insts [revision_ties]
    dict for {group cells} [spare_groups] {
        lappend insts {*}$cells
    }
    foreach inst $insts {
        set flop [string match SDFH* [[$inst getMaster] getName]]
        $inst setDoNotTouch [expr {$flop ? $flops : 1}]
        if {$flop} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
            }
        }
    }
}

proc release_spare_flops {} {
    keep_spares 0
}

# Mean location (um) of the placed instances whose names match a pattern
proc centre_of {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst isPlaced]} {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "spare cells: nothing placed matches $pattern"
    }
    return [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
}

# The clk_core groups: a grid of $spare_columns by $spare_rows over the logic
# band below the SRAM row, carried on at the same pitch over the rows east and
# west of that row, then two in each pin channel at $spare_channel_heights
# above the band, west to east. The registers at the top of a channel drive
# the SRAM pins, 80 um above the band, beyond the reach of the band's groups.
proc place_spare_grid {} {
    upvar #0 spare_columns columns spare_rows rows spare_channel_heights heights
    upvar #0 macro_master macro_master macro_halo_x halo_x macro_halo_y halo_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set macros [list]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box xMax] [$box yMin]]
        }
    }
    set macros [lsort -integer -index 0 $macros]
    set band_top [expr {[tcl::mathfunc::min {*}[lmap m $macros {lindex $m 2}]] / double($dbu) - $halo_y}]
    set row_west [expr {[lindex $macros 0 0] / double($dbu) - $halo_x}]
    set row_east [expr {[lindex $macros end 1] / double($dbu) + $halo_x}]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set x1 [expr {[$core xMax] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set y1 [expr {[$core yMax] / double($dbu)}]

    set slots [list]
    set pitch_x [expr {($x1 - $x0) / $columns}]
    set pitch_y [expr {($band_top - $y0) / $rows}]
    for {set row 0} {$y0 + ($row + 0.5) * $pitch_y < $y1} {incr row} {
        set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
            if {$row < $rows || $x < $row_west || $x > $row_east} {
                lappend slots [list $x $y]
            }
        }
    }
    set grid [llength $slots]
    foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
        set gap [expr {([lindex $east 0] - [lindex $west 1]) / double($dbu)}]
        if {$gap > 2 * $halo_x + 1.0} {
            set middle [expr {([lindex $west 1] + [lindex $east 0]) / 2.0 / $dbu}]
            foreach height $heights {
                lappend slots [list $middle [expr {$band_top + $height}]]
            }
        }
    }

    set groups [spare_groups core]
    if {[dict size $groups] != [llength $slots]} {
        error "spare cells: [dict size $groups] clk_core groups in the netlist for [llength $slots] places"
    }
    set names [lsort -dictionary [dict keys $groups]]
    foreach name $names slot $slots {
        lassign [place_row_group [row_order [dict get $groups $name]] {*}$slot] px py
        puts "spare cells: $name at [format {%.2f %.2f} $px $py]"
    }
    puts "spare cells: [llength $names] clk_core groups, $grid on a [format {%.1f x %.1f} $pitch_x $pitch_y] um grid,\
          [expr {[llength $slots] - $grid}] in the pin channels"
}

# The clk_reg groups either side of the register port, and the revision ties
# in one row beside the read data register, where the first global placement
# put them
proc place_port_spares {} {
    upvar #0 spare_reg_offset offset
    lassign [centre_of {u_reg_port.*}] px py
    set groups [spare_groups reg]
    set names [lsort -dictionary [dict keys $groups]]
    set side -1
    foreach name $names {
        lassign [place_row_group [row_order [dict get $groups $name]] [expr {$px + $side * $offset}] $py] gx gy
        puts "spare cells: $name at [format {%.2f %.2f} $gx $gy]"
        set side [expr {-$side}]
    }
    lassign [centre_of {u_reg_file.core_read_data*}] rx ry
    set ties [lmap entry [lsort -dictionary -index 0 [lmap inst [revision_ties] {list [$inst getName] $inst}]] {
        lindex $entry 1
    }]
    if {[llength $ties] != 16} {
        error "spare cells: [llength $ties] revision ties, not 16"
    }
    lassign [place_row_group $ties $rx $ry] tx ty
    puts "spare cells: revision ties at [format {%.2f %.2f} $tx $ty]"
}
