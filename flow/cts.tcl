# ---------------------------------------------------------------------------
# cts.tcl : clock tree, timing repair after the tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corners
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are cut here and hung on the
# register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 at 19.
# SLVT buffers bring the insertion of the register tree down to the 250 ps
# that the top expects of every partition.
set_wire_rc -clock -layer M5

set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : ""}]
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    {*}$tree_options

# ---------------------------------------------------------------------------
# Root delay
# ---------------------------------------------------------------------------
# Every partition brings its port registers to the same insertion, so that
# the top can balance them. The SLVT tree of a partition comes in early
# (about 220 ps in the tile, 155 ps in the predictor), so buffers are added
# one at a time between the clock pin and the root of the tree. A full stage
# is about 17 ps, more than the window leaves once the port registers'
# spread is counted, so the stage that would pass the target is tried in
# each of the finer masters and kept in the one that lands nearest to it,
# or dropped (run R09: 2.7 ps past the window with full stages only).
set insertion_target 250.0
set clock_pin  [$block findBTerm clk_core]
set pin_box    [$clock_pin getBBox]
set delay_master  BUFx2_ASAP7_75t_L
set finer_masters {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

proc add_root_stage {stage master} {
    global block clock_pin pin_box
    set port_net [$clock_pin getNet]
    set loads [$port_net getITerms]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_root_buffer_$stage]
    set net [odb::dbNet_create $block clk_root_delay_$stage]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 2.0]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_root_stage {buffer} {
    global block clock_pin
    set port_net [$clock_pin getNet]
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbNet_destroy $net
}

proc port_mean {} {
    global port_registers
    estimate_parasitics -placement
    lassign [arrival_spread $port_registers SS] - - mean -
    return $mean
}

estimate_parasitics -placement
set port_registers [port_register_pins]
set mean [port_mean]
puts [format "cts: port registers at %.1f ps before the root delay" $mean]
for {set stage 1} {$stage <= 16 && $mean < $insertion_target} {incr stage} {
    set buffer [add_root_stage $stage $delay_master]
    set next [port_mean]
    puts [format "cts: root delay stage %d (%s), port registers at %.1f ps" $stage $delay_master $next]
    if {$next <= $insertion_target} {
        set mean $next
        continue
    }

    # Last stage: the master nearest the target, or none
    set best_master ""
    set best_error [expr {abs($mean - $insertion_target)}]
    foreach master [list $delay_master {*}$finer_masters] {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set trial [port_mean]
        puts [format "cts: root delay stage %d as %s, port registers at %.1f ps" $stage $master $trial]
        if {abs($trial - $insertion_target) < $best_error} {
            set best_master $master
            set best_error [expr {abs($trial - $insertion_target)}]
        }
    }
    if {$best_master eq ""} {
        remove_root_stage $buffer
    } else {
        $buffer swapMaster [[ord::get_db] findMaster $best_master]
    }
    set mean [port_mean]
    puts [format "cts: last root delay stage %s, port registers at %.1f ps" \
        [expr {$best_master eq "" ? "dropped" : $best_master}] $mean]
    break
}
set root_delay [get_cells -quiet clk_root_buffer_*]
if {[llength $root_delay] > 0} {
    set_dont_touch $root_delay
}

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, a twin of the leaf
# buffer nearest the pin among those behind its former clock net, and fed
# from the same net. The SRAM is then clocked with that leaf's registers,
# and no leaf carries the long wire to an SRAM pin, which had slowed the
# clock edge at the leaf's registers to 85 ps at TT.
proc tree_root {net} {
    for {set step 0} {$step < 32} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
    lappend leaves [list $driver [tree_root $net]]
}

set hung [open $::env(OUT)/sram_clocks.txt w]
set index 0
dict for {name original} $sram_clocks {
    set sram  [$block findInst $name]
    set iterm [$sram findITerm clk]
    lassign [$iterm getAvgXY] - px py
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf driver root
        if {$root ne $original} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer behind $original for $name"
    }

    set buffer [odb::dbInst_create $block [$best getMaster] clk_sram_buffer_$index]
    set net [odb::dbNet_create $block clk_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # Beside the pin, on the side of the macro that holds it
    set box [$sram getBBox]
    set width [[$best getMaster] getWidth]
    if {$px < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - [dbu 2.0] - $width}]
    } else {
        set x [expr {[$box xMax] + [dbu 2.0]}]
    }
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED
    puts $hung [format "%-32s %-12s %-28s %-18s %8.1f um" $name $original [$best getName] [$buffer getName] [um $best_distance]]
    incr index
}
close $hung

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
# The port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Hold is padded 10 ps past the check to allow for the routed wires.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_insertion $::env(OUT)/insertion.txt

set report $::env(OUT)/timing.rpt
report_worst_slack -max -digits 1 >  $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1              >> $report
report_clock_skew -digits 1       >> $report
foreach corner $corner_names {
    report_checks -path_delay max -scene $corner -group_path_count 10 -format end >> $report
    report_checks -path_delay min -scene $corner -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -fields {fanout cap slew input} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew input} -digits 1 >> $report

set channel [open $::env(OUT)/summary.txt w]
puts $channel [format "%-14s %s"   level $level]
puts $channel [format "%-14s %.1f" wns_ps  [sta::worst_slack -max]]
puts $channel [format "%-14s %.1f" tns_ps  [sta::total_negative_slack -max]]
puts $channel [format "%-14s %.1f" hold_ps [sta::worst_slack -min]]
close $channel
