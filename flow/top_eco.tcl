# ---------------------------------------------------------------------------
# top_eco.tcl : trunk trim and electrical repair on the routed top
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] top_clock.tcl]

read_top_corners
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc extract {} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(OUT)/eco.spef
    foreach corner $::corner_names {
        read_spef -corner $corner $::env(OUT)/eco.spef
    }
}

# ---------------------------------------------------------------------------
# Trims from the extracted wires
# ---------------------------------------------------------------------------
# The placement estimate that built the trunk misses the routed wires by up
# to 35 ps, so the pads and the own delay are set again here. Each pad adds
# about 14 ps and each own delay stage about 17 ps at SS (run R10).
set pad_step   14.0
set delay_step 17.0
extract
set pins [partition_arrivals SS]
set latest [tcl::mathfunc::max {*}[dict values $pins]]
set registers [own_register_pins clk_core]
lassign [top_spread $registers SS clk_core] - - own_mean -
set target [expr {$latest + $leaf_insertion}]
# The own delay moves only when it is out by more than a stage, because a
# stage taken out or put in costs hold on the paths between the top and the
# partitions, which the route stage has repaired.
set stages [expr {int(($target - $own_mean) / $delay_step)}]

set report [open $::env(OUT)/trims.txt w]
set pads {}
dict for {name time} $pins {
    dict set pads $name [expr {int(round(($latest - $time) / $pad_step))}]
    puts $report [format "%-8s pin at %.1f ps, %d pads" $name $time [dict get $pads $name]]
}
puts $report [format "own registers at %.1f ps, target %.1f ps, %+d delay stages" $own_mean $target $stages]
close $report

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
# Only the nets whose pins changed or moved are routed again.
remove_fillers
global_route -start_incremental

set added {}
set touched {}
dict for {name count} $pads {
    set leaf [$block findInst clk_${name}_leaf]
    for {set pad 0} {$pad < $count} {incr pad} {
        lappend touched [[$leaf findITerm A] getNet]
        lappend added [buffer_ahead $leaf $pad_master clk_${name}_pad_eco$pad]
    }
}
set root [$block findInst clk_own_root]
for {set stage 0} {$stage < $stages} {incr stage} {
    lappend touched [[$root findITerm A] getNet]
    lappend added [buffer_ahead $root $delay_master clk_own_delay_eco$stage]
}
for {set stage 0} {$stage < -$stages} {incr stage} {
    set driver [[[[$root findITerm A] getNet] getFirstOutput] getInst]
    if {![string match clk_own_delay_* [$driver getName]]} break
    set input [[$driver findITerm A] getNet]
    set output [[$driver findITerm Y] getNet]
    unset_dont_touch [get_cells [list [$root getName] [$driver getName]]]
    [$root findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    [$root findITerm A] connect $input
    set_dont_touch [get_cells [$root getName]]
    lappend touched $input
}
foreach inst $added {
    lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
}

# Electrical repair on the extracted wires: a few long nets in the north
# channel were routed far longer than their global routes, and their slew
# broke the limit (run R10).
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    if {![dict exists $masters $name]} {
        lappend added $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}

# Cells that legalizing moves have their nets routed again as well.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}
check_placement -verbose
global_connect

foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1]

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/eco.odb
write_def $::env(OUT)/eco.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract
report_top_insertion $::env(OUT)/insertion.txt

set report $::env(OUT)/timing.rpt
report_worst_slack -max -digits 1 >  $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1              >> $report
foreach corner $corner_names {
    report_checks -path_delay max -scene $corner -group_path_count 10 -format end >> $report
    report_checks -path_delay min -scene $corner -group_path_count 10 -format end >> $report
}

set violations 0
if {[file exists $::env(OUT)/drc.rpt]} {
    set channel [open $::env(OUT)/drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set channel [open $::env(OUT)/summary.txt w]
puts $channel [format "%-14s %s"   level $level]
puts $channel [format "%-14s %.1f" wns_ps  [sta::worst_slack -max]]
puts $channel [format "%-14s %.1f" tns_ps  [sta::total_negative_slack -max]]
puts $channel [format "%-14s %.1f" hold_ps [sta::worst_slack -min]]
puts $channel [format "%-14s %d"   drc     $violations]
close $channel
