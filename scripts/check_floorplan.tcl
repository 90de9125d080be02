# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ---------------------------------------------------------------------------

set level    $::env(LEVEL)
set lef_dir  $::env(FLOW_HOME)/platforms/asap7/lef
set failures 0

proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

proc pass {text} {
    puts "ok    $text"
}

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
set tolerance_pct 2.0
set target_chains 16
set top_layer     M6

# PIN_PLAN=eco holds the top to the pin plan of its I/O ECO. Only the pin
# sides are checked then, because the other targets are the partitions'.
set pin_rules [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : "base"}]
if {$pin_rules eq "eco"} {
    if {$level ne "kfp_top"} {
        error "check_floorplan: the ECO pin plan is the top's, not $level's"
    }
    set pin_targets {
        {pred_*}                                    bottom 0.00 0.3333
        {srs_*}                                     top    0.00 0.3333
        {reg_* clk_* rst_* scan_* test_mode}        left   0.00 1.00
    }
} elseif {$pin_rules ne "base"} {
    error "check_floorplan: no pin plan $pin_rules"
} else {
    switch $level {
        kfp_tile {
            set target_pct 52.0
            set pin_targets {
                {ret_*}     right  0.50 1.00
                {*}         bottom 0.00 1.00
            }
        }
        kfp_pred {
            set target_pct 50.0
            set pin_targets {
                {ret1_*}    left   0.40 1.00
                {ret2_*}    right  0.40 1.00
                {ret0_*}    top    0.00 0.50
                {ret3_*}    top    0.50 1.00
                {out_*}     bottom 0.00 1.00
                {*}         bottom 0.00 1.00
            }
        }
        default {
            error "check_floorplan: no targets for $level"
        }
    }
}

# ---------------------------------------------------------------------------
# Design and flow settings
# ---------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_lef $lef_dir/$macro.lef
}
if {[info exists ::env(ABSTRACT_LEFS)]} {
    foreach lef $::env(ABSTRACT_LEFS) {
        read_lef $lef
    }
}
read_def $::env(IN)
source [file join [file dirname [info script]] .. flow $level.tcl]

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::unit}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ---------------------------------------------------------------------------
# Pin sides and verdict
# ---------------------------------------------------------------------------
proc side_of {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] <= [$die xMin]} { return [list left   [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]] }
        if {[$box xMax] >= [$die xMax]} { return [list right  [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]] }
        if {[$box yMin] <= [$die yMin]} { return [list bottom [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]] }
        if {[$box yMax] >= [$die yMax]} { return [list top    [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]] }
    }
    return {none 0}
}

proc check_pin_sides {pin_targets} {
    global block
    set misplaced {}
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach {patterns edge from to} $pin_targets {
            set hit 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set hit 1
                }
            }
            if {!$hit} continue
            lassign [side_of $bterm] side share
            if {$side ne $edge || $share < $from - 1e-3 || $share > $to + 1e-3} {
                lappend misplaced "$name ($side [format %.2f $share], wanted $edge $from-$to)"
            }
            incr counted
            break
        }
    }
    if {$counted == 0} {
        fail "no signal pin matches the pin targets"
    } elseif {[llength $misplaced] > 0} {
        fail "[llength $misplaced] of $counted pins off their side, such as [lrange $misplaced 0 3]"
    } else {
        pass "$counted signal pins on their sides"
    }
}

proc verdict {} {
    global failures level
    if {$failures > 0} {
        puts "check_floorplan: $level FAIL ($failures)"
        exit 1
    }
    puts "check_floorplan: $level PASS"
    exit 0
}

if {$pin_rules eq "eco"} {
    check_pin_sides $pin_targets
    verdict
}

# ---------------------------------------------------------------------------
# Utilisation: cells, taps and macros over the core
# ---------------------------------------------------------------------------
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set measured [expr {100.0 * $area / $core_area}]
if {abs($measured - $target_pct) > $tolerance_pct} {
    fail [format "utilisation %.1f%%, target %.1f%% +- %.1f" $measured $target_pct $tolerance_pct]
} else {
    pass [format "utilisation %.1f%%, target %.1f%% +- %.1f" $measured $target_pct $tolerance_pct]
}
if {abs(100.0 * $utilisation - $target_pct) > 0.01} {
    fail "flow utilisation setting [expr {100.0 * $utilisation}]% differs from the target"
}
if {$unplaced > 0} {
    fail "$unplaced instances unplaced"
}

# ---------------------------------------------------------------------------
# Macros: keep-outs, pin strips and orientation
# ---------------------------------------------------------------------------
set buffer [[ord::get_db] findMaster $hold_buffer]
set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]

proc pin_edge {inst} {
    set box [$inst getBBox]
    set count {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set geometry [$iterm getBBox]
        if {[$geometry xMin] == [$box xMin]} { dict incr count west }
        if {[$geometry xMax] == [$box xMax]} { dict incr count east }
        if {[$geometry yMin] == [$box yMin]} { dict incr count south }
        if {[$geometry yMax] == [$box yMax]} { dict incr count north }
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    fail "no macros found"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set halo [expr {round($macro_halo * $unit)}]

    # No row, and so no cell, inside the hard halo
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
            [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        fail "$name: $intruders rows inside its [format %.2f $macro_halo] um keep-out"
    } else {
        pass "$name: keep-out of [format %.2f $macro_halo] um clear of rows"
    }

    # Pins face the logic: the pin edge looks into the core, 10 um or more from its boundary
    set edge [pin_edge $inst]
    switch $edge {
        west  { set room [um [expr {[$box xMin] - [$core xMin]}]] }
        east  { set room [um [expr {[$core xMax] - [$box xMax]}]] }
        south { set room [um [expr {[$box yMin] - [$core yMin]}]] }
        north { set room [um [expr {[$core yMax] - [$box yMax]}]] }
    }
    if {$room < 10.0} {
        fail "$name: pins on its $edge edge face the core boundary ([format %.1f $room] um), orientation [$inst getOrient]"
    } else {
        pass "$name: pins on its $edge edge face [format %.1f $room] um of logic, orientation [$inst getOrient]"
    }

    # Soft strip on the pin edge for five hold buffers an input
    set inputs 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set length [um [expr {$edge in {west east} ? [$box getDY] : [$box getDX]}]]
    set needed [expr {5 * $inputs * $buffer_area / ($halo_density * $length)}]
    set found 0.0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set soft [$blockage getBBox]
        switch $edge {
            west  { set touches [expr {abs([$soft xMax] - ([$box xMin] - $halo)) <= 1}]; set width [um [$soft getDX]] }
            east  { set touches [expr {abs([$soft xMin] - ([$box xMax] + $halo)) <= 1}]; set width [um [$soft getDX]] }
            south { set touches [expr {abs([$soft yMax] - ([$box yMin] - $halo)) <= 1}]; set width [um [$soft getDY]] }
            north { set touches [expr {abs([$soft yMin] - ([$box yMax] + $halo)) <= 1}]; set width [um [$soft getDY]] }
        }
        set overlap [expr {$edge in {west east} ?
            min([$soft yMax], [$box yMax]) - max([$soft yMin], [$box yMin]) :
            min([$soft xMax], [$box xMax]) - max([$soft xMin], [$box xMin])}]
        if {$touches && $overlap > 0} {
            set found [expr {max($found, $width)}]
        }
    }
    if {$found + 1e-3 < $needed} {
        fail [format "%s: pin strip %.2f um, five hold buffers for each of %d inputs need %.2f um" $name $found $inputs $needed]
    } else {
        pass [format "%s: pin strip %.2f um for %d inputs (%.2f um needed)" $name $found $inputs $needed]
    }
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
check_pin_sides $pin_targets

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[lindex [split $signal_layers -] end] ne $top_layer} {
    fail "flow routes signals on $signal_layers, the partition stops at $top_layer"
} else {
    pass "flow routes signals on $signal_layers"
}
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
set supply_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $top_layer} {
                    incr supply_pins
                }
            }
        }
    }
}
if {[llength $high] > 0} {
    fail "shapes above $top_layer: [lsort -unique $high]"
} else {
    pass "no pin or supply shape above $top_layer"
}
if {$supply_pins == 0} {
    fail "no supply pins on $top_layer"
} else {
    pass "$supply_pins supply pin shapes on $top_layer"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Buffers and inverters, whatever their name (repair uses clock inverters too)
proc one_input {master} {
    set inputs 0
    set outputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        switch [$term getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Readers of a net, looking through buffers and inverters
proc readers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[one_input [$inst getMaster]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

proc clock_root {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input {CLK A} {
                set pin [[$iterm getInst] findITerm $input]
                if {$pin ne "NULL"} {
                    set next [$pin getNet]
                    break
                }
            }
        }
        set net $next
    }
    return unknown
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    if {$scan_in eq "NULL"} {
        fail "chain $chain: no port scan_in\[$chain\]"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set roots {}
    set last ""
    set ended 0
    while {$length <= $flops} {
        set next [readers $net]
        set flop_readers [lsearch -all -inline -index 0 $next flop]
        set port_readers [lsearch -all -inline -index 0 $next port]
        if {[llength $flop_readers] == 1} {
            set last [lindex $flop_readers 0 1]
            dict set roots [clock_root [[$last findITerm CLK] getNet]] 1
            incr length
            set net [[$last findITerm QN] getNet]
            if {$net eq "NULL"} break
            continue
        }
        if {[llength $flop_readers] == 0 && "scan_out\[$chain\]" in [lmap reader $port_readers { lindex $reader 1 }]} {
            set ended 1
        }
        break
    }
    if {!$ended} {
        fail "chain $chain: broken after $length flops"
        continue
    }
    if {[dict size $roots] != 1} {
        fail "chain $chain: clocks [dict keys $roots]"
    }
    if {[regexp {u_sync[^.]*\.} [$last getName]]} {
        fail "chain $chain: ends on synchroniser flop [$last getName]"
    }
    lappend lengths $length
    incr on_chains $length
}
if {[llength $lengths] == $target_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        fail "chains of $shortest to $longest flops are not balanced"
    } elseif {$on_chains != $flops} {
        fail "$on_chains of $flops scan flops on chains"
    } elseif {$scan_chains != $target_chains} {
        fail "flow builds $scan_chains chains, the target is $target_chains"
    } else {
        pass "$target_chains chains of $shortest to $longest flops, one clock each, all $flops scan flops"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
verdict
