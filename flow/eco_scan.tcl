# ECO: the new flip-flops stitched into clk_core chains, clocked from their neighbours' leaf nets
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

set results $::env(RESULTS)
read_db $results/2_place.odb
set block [ord::get_db_block]
source $results/eco_scan_plan.tcl

proc find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# The scan input that follows a flip-flop's output, through the chain's
# buffers and inverters: exactly one SI may be reached.
proc next_scan_input {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found [list]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set next [list]
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] scan inputs follow [$inst getName]"
    }
    return [lindex $found 0]
}

foreach {name after neighbour chain} $eco_scan_plan {
    set flop [find $name]
    set previous [find $after]
    set leaf [[[find $neighbour] findITerm CLK] getNet]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
        error "eco: the clock of $neighbour is no clock net"
    }
    [$flop findITerm CLK] connect $leaf

    # previous -> flop -> the flip-flop that followed previous
    set scan_input [next_scan_input $previous]
    set net [$scan_input getNet]
    [$flop findITerm SI] connect $net
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "eco_net_[string map {. _ [ _ ] _ $ _} $name]_scan"]
        [$flop findITerm QN] connect $output
    }
    $scan_input disconnect
    $scan_input connect $output
    puts "eco: chain $chain: $after -> $name -> [[$scan_input getInst] getName], clock [$leaf getName]"
}

# Every flip-flop has its clock, scan input and scan enable
set open [list]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {CLK SI SE D} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            lappend open "[$inst getName]/$pin"
        }
    }
}
if {[llength $open] > 0} {
    error "eco: unconnected flip-flop pins: [lrange $open 0 9]"
}
puts "eco: [expr {[llength $eco_scan_plan] / 4}] flip-flops stitched"

write_db $results/3_scan.odb
write_def $results/3_scan.def
