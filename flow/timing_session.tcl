# Timing session on the final layout: libraries, layout, parasitics and constraints
# The caller sets corner, name and out_dir and defines fail.

# Parasitics of this corner
# A corner without its parasitics would time on estimated wires, so it stops here.
if {![file exists $::env(SPEF_FILE)]} {
    fail "no parasitics for corner $corner ($::env(SPEF_FILE) does not exist)"
}

source $::env(FLOW_DIR)/flow/settings.tcl
set_thread_count 4

# Cells and libraries
# OpenSTA passes no clock edge through the ICG while a condition on its clock
# arc sees the test enable held at 1, which leaves every gated register
# untimed in shift. The session reads a copy of the flip-flop library without
# those conditions, in both modes, so that shift times the gated registers.
set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef} {
    read_lef $platform/lef/$lef
}
file mkdir $out_dir/lib_$name
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach vt {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    set seq_lib asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set file [open $libdir/$seq_lib]
    set text [read $file]
    close $file
    set count [regsub -all ***=$gate_condition $text {} text]
    if {$count == 0} {
        fail "$seq_lib has no ICG clock-arc condition to take off; the library has changed"
    }
    set file [open $out_dir/lib_$name/$seq_lib w]
    puts -nonewline $file $text
    close $file
    read_liberty $out_dir/lib_$name/$seq_lib
}
# The SRAM has one typical view, which serves every corner.
read_liberty $libdir/fakeram_256x128.lib

read_def $::env(DEF_FILE)
source $::env(FLOW_DIR)/checks/rename_nets.tcl
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Every driver with a load must carry parasitics. Adder outputs that drive
# nothing and the alignment SRAMs' unused read bits have none to carry.
report_parasitic_annotation -report_unannotated > $out_dir/annotation_$name.txt
set missing [list]
set file [open $out_dir/annotation_$name.txt]
foreach line [split [read $file] \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $pin_name] ne ""} {
        set net [get_nets -quiet $pin_name]
    } else {
        fail "the annotation report names $pin_name, which is not in the design"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $pin_name
    }
}
close $file
if {[llength $missing] > 0} {
    fail "[llength $missing] loaded drivers have no parasitics in $::env(SPEF_FILE), such as [lindex $missing 0]"
}

# Object queries
set register_names [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] ne $macro_master} {
        dict set register_names [get_full_name $cell] 1
    }
}

proc registers {pattern} {
    set cells [list]
    foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $::register_names [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}

proc data_pins {cells} {
    get_pins -quiet -of_objects $cells -filter "name == D"
}

proc srams {pattern} {
    get_cells -quiet -filter "ref_name == $::macro_master" $pattern
}

proc sram_pins {pattern names} {
    set pins [list]
    foreach pin [get_pins -quiet -of_objects [srams $pattern] -filter "direction == input"] {
        foreach name $names {
            if {[string match $name [get_property $pin lib_pin_name]]} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}

proc gate_enables {{pattern *}} {
    get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" $pattern] -filter "name == ENA"
}

proc scan_inputs {} {
    set cells [get_cells -quiet -filter "ref_name =~ SDF*" *]
    concat [get_pins -quiet -of_objects $cells -filter "name == SI"] [get_ports -quiet scan_out*]
}

proc scan_enables {} {
    get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF* || ref_name =~ ICG*" *] -filter "name == SE"
}
