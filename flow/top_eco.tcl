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
set out   $::env(OUT)

# ---------------------------------------------------------------------------
# Extraction as sign-off does it
# ---------------------------------------------------------------------------
# The router's own extraction spreads a wire's capacitance along it, while
# sign-off's OpenROAD extraction lumps it at fewer nodes. Long clock wires
# then read 26 to 38 ps later at the partition pins in sign-off, and unevenly
# (run R10), so the trims are measured on OpenROAD's extraction of a DEF
# written here, with sign-off's via resistances.
set extract_command [expr {[info exists ::env(EXTRACT_COMMAND)] ? $::env(EXTRACT_COMMAND) : "openroad -threads 1 -no_init -no_splash -exit"}]

set lefs [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef {*}[lmap master $sram_masters {format %s/%s.lef $lef_dir $master}] \
    {*}$::env(ABSTRACT_LEFS)]
set via_resistance {}
set channel [open $platform/setRC.tcl r]
foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        dict set via_resistance $via [expr {$kilohms * 1000.0}]
    }
}
close $channel

set channel [open $out/extract.tcl w]
puts $channel "foreach lef {$lefs} { read_lef \$lef }"
puts $channel "read_def \$::env(EXTRACT_DEF)"
puts $channel "foreach {via ohms} {$via_resistance} { \[\[ord::get_db_tech\] findLayer \$via\] setResistance \$ohms }"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $channel "write_spef \$::env(EXTRACT_SPEF)"
close $channel

proc extract {tag} {
    global out extract_command corner_names
    write_def $out/$tag.def
    set ::env(EXTRACT_DEF)  $out/$tag.def
    set ::env(EXTRACT_SPEF) $out/$tag.spef
    if {[catch {exec {*}$extract_command $out/extract.tcl > $out/$tag.extract.log 2>@1} message]} {
        error "top_eco: extraction $tag failed, see $out/$tag.extract.log"
    }
    foreach corner $corner_names {
        read_spef -corner $corner $out/$tag.spef
    }
}

# ---------------------------------------------------------------------------
# Shared logic behind the partitions
# ---------------------------------------------------------------------------
# Registers and partitions end the logic that a net leads to.
proc is_register {inst} {
    global register_masters
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $register_masters $name]} {
        dict set register_masters $name [expr {[$master isBlock] \
            || [get_property [get_cells [$inst getName]] is_sequential]}]
    }
    return [dict get $register_masters $name]
}

# Registers and partition pins that a net reaches, counted to two
proc reach {net} {
    global reach_count
    set name [$net getName]
    if {[info exists reach_count($name)]} {
        return $reach_count($name)
    }
    set reach_count($name) 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            incr count
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [reach [$output getNet]]
                }
            }
        }
        if {$count > 1} break
    }
    set reach_count($name) [expr {min($count, 2)}]
    return $reach_count($name)
}

# Nets from the partitions' outputs that lead to more than one register
proc shared_nets {} {
    global reach_count register_masters
    array unset reach_count
    set register_masters {}
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set shared {}
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]] || [reach $net] < 2} continue
        dict set seen [$net getName] 1
        lappend shared $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $shared
}

# ---------------------------------------------------------------------------
# Trim procedures
# ---------------------------------------------------------------------------
# Signal nets with two pins or more and no wire
proc unwired_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# A pad goes between the leaf and the partition pin, on the short net
# there. Put ahead of the leaf, it made the long branch net route again, and
# the router took one around a detour of 131 um with 69 vias, mostly on M4
# (run R10), so a pad and its wire added 19 to 22 ps where 14 were expected.
proc pad_behind {leaf name} {
    global pad_master
    set output [$leaf findITerm Y]
    set pin_net [$output getNet]
    set net [clock_net ${name}_net]
    unset_dont_touch [get_cells [$leaf getName]]
    $output disconnect
    $output connect $net
    set_dont_touch [get_cells [$leaf getName]]
    lassign [$leaf getLocation] x y
    return [trunk_buffer $name $pad_master $x $y $net $pin_net]
}

# Takes out the pad that drives a partition pin, and returns the pin's net
proc pad_out {pad} {
    set input  [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set driver [[$input getFirstOutput] getInst]
    unset_dont_touch [get_cells [list [$pad getName] [$driver getName]]]
    odb::dbInst_destroy $pad
    [$driver findITerm Y] disconnect
    odb::dbNet_destroy $input
    [$driver findITerm Y] connect $output
    set_dont_touch [get_cells [$driver getName]]
    return $output
}

# The cell that drives a partition's clock pin
proc pin_driver {name} {
    set block [ord::get_db_block]
    return [[[[[$block findInst $name] findITerm clk_core] getNet] getFirstOutput] getInst]
}

# Pads for each branch that leave the narrowest spread, the wider of SS and
# FF, with the fewest pads on a tie. A pad is a cell and shrinks more from SS
# to FF than a branch's wire, so padding early branches to a late one that is
# mostly wire opened the pins to 15.2 ps at FF while they met at SS. Every
# count from one pad out (where the branch has one of this stage's) to one
# past the latest pin is tried.
proc plan_pads {pins steps removable} {
    set latest [tcl::mathfunc::max {*}[dict values [dict get $pins SS]]]
    set plans [list {}]
    dict for {name time} [dict get $pins SS] {
        set most [expr {int(ceil(($latest - $time) / [dict get $steps SS $name]))}]
        set least [expr {[dict exists $removable $name] ? -1 : 0}]
        set next {}
        foreach plan $plans {
            for {set count $least} {$count <= $most} {incr count} {
                lappend next [dict replace $plan $name $count]
            }
        }
        set plans $next
    }
    set best {}
    set best_spread Inf
    set best_pads 0
    foreach plan $plans {
        set spread 0.0
        foreach corner {SS FF} {
            set expected [dict map {name time} [dict get $pins $corner] {
                expr {$time + [dict get $plan $name] * [dict get $steps $corner $name]}
            }]
            set spread [expr {max($spread, [spread_of $expected])}]
        }
        set spread [expr {round($spread * 10) / 10.0}]
        set pads [tcl::mathop::+ {*}[lmap count [dict values $plan] {expr {abs($count)}}]]
        if {$spread < $best_spread || ($spread == $best_spread && $pads < $best_pads)} {
            set best $plan
            set best_spread $spread
            set best_pads $pads
        }
    }
    return [list $best $best_spread]
}

# ---------------------------------------------------------------------------
# Trim rounds
# ---------------------------------------------------------------------------
# Each round measures the pins and the own registers at SS and FF on
# sign-off's extraction, adds pads to early branches (or takes one out),
# routes the changed nets again and extracts afresh. A pad's step is learnt
# per branch and corner from the round before. Behind the leaf, a pad added
# 16 ps at SS on every branch measured.
set pin_tolerance 4.0
set pad_model     {SS 16.0 FF 10.0}
set delay_step    14.0
set rounds        4
set pad_steps     {SS {} FF {}}
set before        {}
set added_pads    {}
set report [open $out/trims.txt w]
puts $report [format "%-6s %-8s %9s %9s %6s %9s %9s %s" round branch ss_ps ff_ps pads ss_step ff_step action]

proc pad_step {corner name} {
    global pad_steps pad_model
    if {[dict exists $pad_steps $corner $name]} {
        return [dict get $pad_steps $corner $name]
    }
    return [dict get $pad_model $corner]
}

for {set round 0} {$round <= $rounds} {incr round} {
    extract round$round
    set pins [dict create SS [partition_arrivals SS] FF [partition_arrivals FF]]

    # Steps measured from the last round's pads
    dict for {name count} $added_pads {
        if {$count == 0 || ![dict exists $before SS $name]} continue
        foreach corner {SS FF} {
            set step [expr {([dict get $pins $corner $name] - [dict get $before $corner $name]) / $count}]
            if {$step > 3.0} {
                dict set pad_steps $corner $name $step
            }
        }
    }
    set before $pins
    set added_pads {}

    set spread [expr {max([spread_of [dict get $pins SS]], [spread_of [dict get $pins FF]])}]
    set registers [own_register_pins clk_core]
    lassign [top_spread $registers SS clk_core] - - own_mean -
    set own_from_leaves [own_offset]
    puts [format "top_eco: round %d, pins at SS %s, spread %.1f ps at SS and %.1f ps at FF, own registers at %.1f ps, %+.1f ps from the partitions' registers" \
        $round [join [lmap {name time} [dict get $pins SS] {format "%s %.1f" $name $time}] ", "] \
        [spread_of [dict get $pins SS]] [spread_of [dict get $pins FF]] $own_mean $own_from_leaves]

    # Pads by branch
    set changes {}
    if {$spread > $pin_tolerance} {
        set steps [dict create]
        set removable [dict create]
        dict for {name time} [dict get $pins SS] {
            foreach corner {SS FF} {
                dict set steps $corner $name [pad_step $corner $name]
            }
            if {[string match clk_*_pad_eco* [[pin_driver $name] getName]]} {
                dict set removable $name 1
            }
        }
        lassign [plan_pads $pins $steps $removable] plan expected
        if {$expected < $spread - 0.5} {
            dict for {name count} $plan {
                if {$count != 0} {
                    dict set changes $name $count
                }
            }
        }
    }

    # Own delay, when out by more than half a stage. A stage taken out or put
    # in moves hold on the paths between the top and the partitions by about
    # 10 ps at FF, which the 16 ps of hold margin of the route stage covers.
    set stages [expr {int(round(-$own_from_leaves / $delay_step))}]

    dict for {name time} [dict get $pins SS] {
        set change [expr {[dict exists $changes $name] ? [dict get $changes $name] : 0}]
        puts $report [format "%-6d %-8s %9.1f %9.1f %6d %9.1f %9.1f %+d pads" $round $name $time \
            [dict get $pins FF $name] [llength [get_cells -quiet clk_${name}_pad_*]] \
            [pad_step SS $name] [pad_step FF $name] $change]
    }
    puts $report [format "%-6d %-8s %9.1f %9s %6s %9.1f %9s %+d stages, %+.1f ps from the partitions' registers" \
        $round own $own_mean - - $delay_step - $stages $own_from_leaves]
    if {$round == $rounds} {
        break
    }

    # -----------------------------------------------------------------------
    # Changes
    # -----------------------------------------------------------------------
    # Only the nets whose pins changed or moved are routed again.
    remove_fillers
    global_route -start_incremental

    set touched {}
    dict for {name count} $changes {
        for {set pad 0} {$pad < $count} {incr pad} {
            set inst [pad_behind [pin_driver $name] clk_${name}_pad_eco${round}_$pad]
            lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
        }
        if {$count < 0} {
            lappend touched [pad_out [pin_driver $name]]
        }
        dict set added_pads $name $count
    }
    set root [$block findInst clk_own_root]
    for {set stage 0} {$stage < $stages} {incr stage} {
        lappend touched [[$root findITerm A] getNet]
        set inst [buffer_ahead $root $delay_master clk_own_delay_eco${round}_$stage]
        lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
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
    }
    if {$stages < 0} {
        lappend touched [[$root findITerm A] getNet]
    }

    # Electrical repair on the extracted wires, in every round: a few long
    # nets were routed far longer than their global routes, and their slew
    # broke the limit (run R10), and a net routed again in one round can do
    # the same. The repair works to 75% of the slew limits.
    set slew_margin 25
    set masters {}
    set places {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places  [$inst getName] [$inst getLocation]
    }

    # Under the mode's case analysis the timer gives the nets behind
    # test_mode and scan_en no transition, while sign-off checks their slew
    # in both modes (an inverted test_mode net read 182 ps at its far loads
    # here and 353.5 ps in sign-off). The case is lifted for the repair.
    unset_case_analysis [get_ports $mode_ports]
    repair_design -slew_margin $slew_margin
    foreach port $mode_ports {
        set_case_analysis 0 [get_ports $port]
    }

    # Hold on extraction, with the nets that lead from a partition to more
    # than one register kept from the repair. Delay then goes onto each
    # register's own branch, not onto an enable that 128 registers share.
    set kept_nets {}
    foreach net [shared_nets] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
    repair_timing -hold -hold_margin $extracted_hold_margin
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }
    puts "top_eco: round $round, [llength $kept_nets] shared nets kept from hold repair"

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$iterm getNet]
            }
        }
    }

    # Repair takes the wires off every net it tries, also where it then
    # keeps nothing, so a round without a new cell left 245 nets unrouted
    # (a trial of run R13).
    lappend touched {*}[unwired_nets]
    if {![llength $touched]} {
        global_route -end_incremental
        break
    }

    # Cells that repair or legalizing moves have their nets routed again as well.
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
    detailed_route -output_drc $out/drc.rpt -verbose 1 \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1]
}
close $report

set unwired [unwired_nets]
if {[llength $unwired]} {
    error "top_eco: [llength $unwired] nets without wires, such as [[lindex $unwired 0] getName]"
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
remove_fillers
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $out/eco.odb
write_def $out/eco.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract final
report_top_insertion $out/insertion.txt

set report $out/timing.rpt
report_worst_slack -max -digits 1 >  $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1              >> $report
foreach corner $corner_names {
    report_checks -path_delay max -scene $corner -group_path_count 10 -format end >> $report
    report_checks -path_delay min -scene $corner -group_path_count 10 -format end >> $report
}

set violations 0
if {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set channel [open $out/summary.txt w]
puts $channel [format "%-14s %s"   level $level]
puts $channel [format "%-14s %.1f" wns_ps  [sta::worst_slack -max]]
puts $channel [format "%-14s %.1f" tns_ps  [sta::total_negative_slack -max]]
puts $channel [format "%-14s %.1f" hold_ps [sta::worst_slack -min]]
puts $channel [format "%-14s %d"   drc     $violations]
close $channel
