# ---------------------------------------------------------------------------
# hier_load.tcl : kfp_top linked flat from its levels' layouts
# ---------------------------------------------------------------------------

suppress_msg 1212

set root    [file normalize [file join [file dirname [info script]] ..]]
set corner  $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Partitions of the top, by instance
set partitions {
    u_tile0     kfp_tile
    u_tile1     kfp_tile
    u_tile2     kfp_tile
    u_tile3     kfp_tile
    u_pred      kfp_pred
}

# Sign-off results of each level. A development run takes the synthesized
# top without parasitics in place of the routed one.
set run_dir [dict create \
    kfp_top  [file normalize [file join $root [expr {[info exists ::env(TOP_RUN)]  ? $::env(TOP_RUN)  : "build/signoff/kfp_top"}]]] \
    kfp_tile [file normalize [file join $root [expr {[info exists ::env(TILE_RUN)] ? $::env(TILE_RUN) : "build/signoff/kfp_tile"}]]] \
    kfp_pred [file normalize [file join $root [expr {[info exists ::env(PRED_RUN)] ? $::env(PRED_RUN) : "build/signoff/kfp_pred"}]]]]
set dev_unrouted_top [expr {[info exists ::env(DEV_UNROUTED_TOP)] && $::env(DEV_UNROUTED_TOP) eq "1"}]

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------
proc note {text} {
    puts "[clock format [clock seconds] -format %T]  $text"
    flush stdout
}

proc abort {text} {
    puts stderr "FAIL  $text"
    exit 1
}

proc need {file} {
    if {![file readable $file]} {
        abort "missing input $file"
    }
    return $file
}

proc netlist_of {level} {
    global run_dir dev_unrouted_top root
    if {$level eq "kfp_top" && $dev_unrouted_top} {
        return [need $root/build/kfp_top/synth/kfp_top.v]
    }
    return [need [dict get $run_dir $level]/layout/final.v]
}

proc spef_of {level} {
    global run_dir corner
    return [need [dict get $run_dir $level]/parasitics/$corner.spef]
}

# Partition instance that holds a pin or cell, or top
proc level_of {name} {
    if {[regexp {^(u_tile[0-3]|u_pred)/} $name -> instance]} {
        return $instance
    }
    return top
}

# ---------------------------------------------------------------------------
# Kit views of the corner
# ---------------------------------------------------------------------------
# The SRAM views are typical only and serve both corners.
proc read_kit_views {} {
    global lib_dir corner
    define_corners $corner
    foreach vt {LVT SLVT} {
        read_liberty [need $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
        read_liberty [need $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [need $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [need $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [need $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
        read_liberty [need $lib_dir/$master.lib]
    }
}

# ---------------------------------------------------------------------------
# Linking
# ---------------------------------------------------------------------------
# The linker makes a black box of any module it lacks and goes on, so every
# leaf cell is checked for a Liberty view afterwards.
proc check_linked {} {
    set unlinked {}
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
        if {[get_property $cell liberty_cell] in {"" NULL}} {
            lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == 1" *] {
        if {![llength [get_cells -quiet [get_full_name $cell]/*]]} {
            lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name], empty)"
        }
    }
    if {[llength $unlinked]} {
        abort "[llength $unlinked] instances not linked: [join [lrange $unlinked 0 9] {, }]"
    }
}

proc load_level {level} {
    read_verilog [netlist_of $level]
    if {[catch {link_design $level} message]} {
        abort "link of $level: $message"
    }
    check_linked
    read_spef [spef_of $level]
}

proc load_flat {} {
    global partitions dev_unrouted_top
    foreach level {kfp_tile kfp_pred kfp_top} {
        read_verilog [netlist_of $level]
    }
    if {[catch {link_design kfp_top} message]} {
        abort "link of kfp_top: $message"
    }

    dict for {instance module} $partitions {
        set cell [get_cells -quiet $instance]
        if {$cell eq ""} {
            abort "partition $instance is missing from the top netlist"
        }
        if {[get_property $cell ref_name] ne $module} {
            abort "partition $instance is a [get_property $cell ref_name], not a $module"
        }
    }
    check_linked
    note "linked kfp_top with [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]] leaf cells"

    if {!$dev_unrouted_top} {
        read_spef [spef_of kfp_top]
    }
    dict for {instance module} $partitions {
        read_spef -path $instance [spef_of $module]
    }
    note "parasitics read"
}

# ---------------------------------------------------------------------------
# Parasitic annotation
# ---------------------------------------------------------------------------
# Rule: every driver with a load is annotated in full, by the SPEF of its
# own level. A net that leaves its partition is split between two SPEFs and
# may show as partly annotated, so that alone is accepted there. A driver
# with no load (an unused carry output, say) is not counted.
proc wire_loads {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        abort "annotation report names $pin_name, which is not in the design"
    }
    set loads {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                lappend loads [get_full_name [$edge to_pin]]
            }
        }
        $edges finish
    }
    return $loads
}

proc check_annotation {annotated_levels file} {
    with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text -> none_count none_list part_count part_list]} {
        abort "report_parasitic_annotation gave no counts"
    }

    set counts {}
    foreach level $annotated_levels {
        dict set counts $level {unannotated 0 partial 0 split 0 unloaded 0}
    }
    set missed {}
    foreach {kind names} [list unannotated $none_list partial $part_list] {
        foreach name [split [string trim $names] \n] {
            set name  [string trim $name]
            set level [level_of $name]
            if {$level ni $annotated_levels} continue
            set loads [wire_loads $name]
            if {![llength $loads]} {
                dict with counts $level { incr unloaded }
                continue
            }
            if {$kind eq "partial" && [lsearch -not -exact [lmap load $loads {level_of $load}] $level] >= 0} {
                dict with counts $level { incr split }
                continue
            }
            dict with counts $level { incr $kind }
            lappend missed "$kind $name"
        }
    }

    set channel [open $file w]
    puts $channel "Drivers without full parasitics ($none_count unannotated and $part_count partly annotated in all)"
    puts $channel ""
    puts $channel [format "%-8s %12s %10s %16s %10s" level unannotated partial boundary_split no_load]
    if {"top" ni $annotated_levels} {
        puts $channel [format "%-8s %s" top "not checked, development run without the top's parasitics"]
    }
    dict for {level count} $counts {
        dict with count {
            puts $channel [format "%-8s %12d %10d %16d %10d" $level $unannotated $partial $split $unloaded]
        }
    }
    foreach line $missed {
        puts $channel "  $line"
    }
    close $channel

    if {[llength $missed]} {
        abort "[llength $missed] loaded drivers lack parasitics (first: [lindex $missed 0]); see $file"
    }
}

proc annotated_levels {} {
    global partitions dev_unrouted_top
    set levels [dict keys $partitions]
    if {!$dev_unrouted_top} {
        lappend levels top
    }
    return $levels
}

# ---------------------------------------------------------------------------
# Clock arrival
# ---------------------------------------------------------------------------
# Clock and rising-edge arrival at a register's clock pin, midway between
# early and late. An inverting tree gives the same source edge as a fall.
proc pin_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) [rf] (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        abort "no clock arrival parsed at [get_full_name $pin]: [string trim $text]"
    }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

# Rising-edge registers of a clock as the port budgets count them: the SRAMs
# and the clock gates are no sinks of the tree and are left out. The design
# is linked without LEF here, so an SRAM is known by its master's name.
proc sink_arrivals {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        set gate 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} continue
        lassign [pin_arrival $pin] source time
        if {$source eq $clock} {
            dict set found [get_full_name $pin] $time
        }
    }
    if {![dict size $found]} {
        abort "no register found on $clock"
    }
    return $found
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The top SDC has no SRAM of its own, so the doubled derate that the
# partitions' SDCs give their typical-only SRAM views is set here. It goes
# in ahead of the SDC because every change after it costs a full update.
proc read_constraints {sdc} {
    set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28 */fakeram7_64x256}]
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late  1.10 $srams

    set ::clock_tree_built 1
    read_sdc [need $sdc]
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} {
            abort "clock [get_name $clock] is not propagated after [file tail $sdc]"
        }
    }
    note "constraints read"
}
