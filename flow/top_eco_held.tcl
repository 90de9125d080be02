# ---------------------------------------------------------------------------
# top_eco_held.tcl : I/O ECO routed around held special nets
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] top_corners.tcl]

set out  $::env(OUT)
set step $::env(ECO_STEP)

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------
# The route runs in a session of its own on a DEF whose held nets are special
# nets, so the later sessions read the layout from DEF too.
proc read_layout {} {
    read_physical
    foreach lef $::env(ABSTRACT_LEFS) {
        read_lef $lef
    }
    read_def $::env(IN)
}

proc read_timed {} {
    global platform signal_layers clock_layers
    read_top_corners
    if {[file extension $::env(IN)] eq ".odb"} {
        read_db $::env(IN)
    } else {
        read_layout
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc extract {tag} {
    global platform out corner_names
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$tag.spef
    foreach corner $corner_names {
        read_spef -corner $corner $out/$tag.spef
    }
}

proc worst {corner delay} {
    set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        error "top_eco_held: no $delay path at $corner"
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc read_lines {file} {
    set channel [open $file r]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    return $lines
}

# Clock nets with their drivers, places and sinks, one line each
proc clock_tree_lines {} {
    set lines {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [format "%s/%s:%s@%s" [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [join [$inst getLocation] ,]]
        }
        lappend lines "[$net getName] [lsort $pins]"
    }
    return [lsort $lines]
}

# Clock arrival at every partition pin and own register, by corner
proc clock_arrivals {file} {
    global corner_names
    set arrivals {}
    foreach corner $corner_names {
        dict for {name pin} [partition_clock_pins] {
            dict set arrivals $corner/$name [top_arrival $pin $corner clk_core]
        }
        foreach clock {clk_core clk_reg} {
            dict for {name pin} [own_register_pins $clock] {
                dict set arrivals $corner/$name [top_arrival $pin $corner $clock]
            }
        }
    }
    set channel [open $file w]
    dict for {pin time} $arrivals {
        puts $channel [format "%s %.3f" $pin $time]
    }
    close $channel
    return $arrivals
}

proc read_base_cells {file} {
    global start_master start_place
    set start_master {}
    set start_place  {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        lassign [split $line " "] name master x y
        dict set start_master $name $master
        dict set start_place  $name [list $x $y]
    }
    close $channel
    if {[dict size $start_master] == 0} {
        error "top_eco_held: no cell in $file"
    }
}

# The clock nets and every cell on them, sinks included, are held, so that
# the tree keeps its cells and its load.
proc hold_clock_tree {} {
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 1
        incr held
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                $inst setDoNotTouch 1
                incr held
            }
        }
    }
    puts "top_eco_held: $held clock nets and cells held"
}

proc release_clock_tree {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 0
        }
    }
}

# Every cell that the change leaves alone is locked while the legalizer runs,
# so only moved, new and resized cells take new sites.
proc legalize {} {
    global start_master start_place
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_master $name]} continue
        if {[dict get $start_master $name] ne [[$inst getMaster] getName]} continue
        if {[dict get $start_place $name] ne [$inst getLocation]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The nets of every cell that differs from a snapshot, and the nets given,
# lose their wires and are listed in tag.nets for the router, the cells'
# outlines in tag.cells. A clock net among them stops the stage, because
# every clock wire must stay as the base has it.
proc release_changed {masters places nets tag} {
    global out
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
            [dict get $places $name] eq [$inst getLocation]} continue
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
    }

    set channel [open $out/$tag.cells w]
    foreach inst $cells {
        set box [$inst getBBox]
        puts $channel "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    close $channel

    set names {}
    foreach net $nets {
        if {[$net getSigType] eq "CLOCK"} {
            error "top_eco_held: clock net [$net getName] would be routed again, through [join [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]"
        }
        dict set names [$net getName] $net
    }
    set channel [open $out/$tag.nets w]
    foreach name [lsort [dict keys $names]] {
        set net [dict get $names $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $channel $name
    }
    close $channel
    puts "top_eco_held: [dict size $names] nets to route, listed in $out/$tag.nets"
}

# ---------------------------------------------------------------------------
# Pin move and chains on the base
# ---------------------------------------------------------------------------
if {$step eq "prepare"} {
    read_timed
    set block [ord::get_db_block]

    # Base cells, tree and arrivals
    set channel [open $out/base_cells.txt w]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        puts $channel "[$inst getName] $master [join [$inst getLocation]]"
    }
    close $channel
    read_base_cells $out/base_cells.txt

    set channel [open $out/base_clock_tree.txt w]
    puts $channel [join [clock_tree_lines] \n]
    close $channel

    extract base
    clock_arrivals $out/base_arrivals.txt

    hold_clock_tree

    # Every clock pin must sit on a clock net, or its wires would be routed again.
    foreach inst [$block getInsts] {
        foreach pin {CLK clk_core clk_reg} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
                error "top_eco_held: [$inst getName]/$pin on [[$iterm getNet] getName], which is no clock net"
            }
        }
    }

    # Pin move
    remove_fillers

    set moved_ports {}
    foreach bterm [$block getBTerms] {
        if {[string match pred_* [$bterm getName]]} {
            lappend moved_ports $bterm
        }
    }
    if {[llength $moved_ports] == 0} {
        error "top_eco_held: no pred_* port"
    }

    # The pins keep their layer, size and spacing and are shifted west by whole
    # tracks, so that the row ends at the east end of the south edge's west third.
    set span_end 0
    set pin_layer ""
    foreach bterm $moved_ports {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set span_end [expr {max($span_end, [$box xMax])}]
        lappend pin_layer [[$box getTechLayer] getName]
    }
    set pin_layer [lsort -unique $pin_layer]
    if {[llength $pin_layer] != 1} {
        error "top_eco_held: pred_* pins on several layers: $pin_layer"
    }
    set track_pitch [lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]] getGridPatternX 0] 2]
    set third_end [expr {[[$block getDieArea] xMin] + [[$block getDieArea] dx] / 3}]
    set shift [expr {int(ceil(double($span_end - $third_end) / $track_pitch)) * $track_pitch}]
    puts [format "top_eco_held: %d pins on %s shifted west by %.3f um" [llength $moved_ports] $pin_layer [um $shift]]

    foreach bterm $moved_ports {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        place_pin -pin_name [$bterm getName] -layer $pin_layer -placed_status \
            -location [list [um [expr {([$box xMin] + [$box xMax]) / 2 - $shift}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
            -pin_size [list [um [$box getDX]] [um [$box getDY]]]
    }

    # Port chains follow their pins
    # Between the prediction slice and each pin stand the buffers that repair put
    # along the old route: repeaters in the channel, an output buffer beside the
    # pin, and the hold chain of pred_tready. Left there, each net would run
    # east from the slice and back west past it. Every buffer of such a chain
    # east of the predictor's middle, where the slice sits, is mirrored about
    # it, so it keeps its distance from the slice on the new side. Slew
    # buffers at the slice's east edge are taken too: left there, each sent
    # its output 44 um east and back, about 30 ps at SS (run R23).
    set predictor [$block findInst u_pred]
    set axis [expr {[[$predictor getBBox] xMin] + [[$predictor getBBox] getDX] / 2}]

    set chain_cells {}
    set head_cells  {}
    foreach bterm $moved_ports {
        set net [$bterm getNet]
        while {$net ne "NULL" && [llength [$net getITerms]] <= 2} {
            set next NULL
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [dict exists $chain_cells [$inst getName]]} continue
                set inputs 0
                set outputs 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    switch [$mterm getIoType] {
                        INPUT  { incr inputs }
                        OUTPUT { incr outputs }
                    }
                }
                if {$inputs != 1 || $outputs != 1} {
                    if {$outputs == 1 && ![get_property [get_cells [$inst getName]] is_sequential]} {
                        dict set head_cells [$inst getName] $inst
                    }
                    continue
                }
                dict set chain_cells [$inst getName] $inst
                set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
                set next [[$inst findITerm $other] getNet]
            }
            set net $next
        }
    }
    set mirrored 0
    dict for {name inst} $chain_cells {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        if {2 * $x + $width <= 2 * $axis} continue
        $inst setLocation [expr {2 * $axis - $x - $width}] $y
        incr mirrored
    }
    puts "top_eco_held: [dict size $chain_cells] chain cells, $mirrored mirrored about x = [format %.3f [um $axis]] um"

    # A chain's head, the gate that drives its first net, is mirrored too
    # unless it is a register, since the clock tree keeps its sinks. Left
    # beside the old pins at the slice's east edge, a head sends its path
    # east and back west past the slice: pred_tvalid's NOR2 stands there in
    # the base, 73 um east of the gate that drives it.
    set heads 0
    dict for {name inst} $head_cells {
        if {[dict exists $chain_cells $name]} continue
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        if {2 * $x + $width <= 2 * $axis} continue
        $inst setLocation [expr {2 * $axis - $x - $width}] $y
        incr heads
        puts "top_eco_held: chain head $name ([[$inst getMaster] getName]) mirrored"
    }
    puts "top_eco_held: [dict size $head_cells] chain heads that are no register, $heads mirrored"

    # A chain net that spans more than repeater_span gets a repeater halfway.
    # The hop from pred_tready's hold chain to the slice spans about 115 um and
    # cost 70 ps of wire at SS, 25 ps more than setup had left.
    set repeater_span   80.0
    set repeater_master BUFx4f_ASAP7_75t_SL
    set repeaters 0
    set chain_nets {}
    dict for {name inst} $chain_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set chain_nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    dict for {name net} $chain_nets {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] != 2 || [llength [$net getBTerms]] > 0} continue
        set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$span <= $repeater_span} continue
        set middle [list [um [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]] [um [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]]]
        insert_buffer -buffer_cell $repeater_master -net [get_nets $name] -location $middle \
            -buffer_name eco_repeater$repeaters -net_name eco_repeater${repeaters}_net
        incr repeaters
    }
    puts "top_eco_held: $repeaters repeaters on chain nets over $repeater_span um"

    legalize

    # Nets to route
    release_changed $start_master $start_place [lmap bterm $moved_ports {$bterm getNet}] moved
    release_clock_tree
    write_def $out/moved.def

# ---------------------------------------------------------------------------
# Route between held nets
# ---------------------------------------------------------------------------
} elseif {$step eq "route"} {
    # The route loads the timing views and constraints, so that global
    # routing gives the nets on late paths the upper layers, as it did in the
    # base. Routed without timing, nets of pred_tready's enable trees that
    # the repair had changed left M6 for M2 to M4 and lost 20 to 60 ps after
    # the repair had met them (run R27).
    read_timed
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # Routes end after a count of iterations rather than a time, so that a run
    # repeats on a loaded machine. The nets named in markers that are left are
    # routed again a few rounds at most.
    set route_iterations  40
    set repair_iterations 12
    set repair_rounds     3
    set drc $::env(DRC)

    proc route_markers {iterations} {
        global signal_layers drc
        detailed_route -output_drc $drc -verbose 1 \
            -droute_end_iter $iterations -droute_time_limit 3600 \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer    [lindex [split $signal_layers -] 1]
        # A marker between held nets and obstructions alone, such as a held
        # clock wire inside its own keep-out, is no fault of the route: the
        # held wires are the base's, and the keep-outs are not written out.
        # Every other marker counts.
        set block [ord::get_db_block]
        set channel [open $drc r]
        set text [read $channel]
        close $channel
        set markers 0
        set held 0
        set names {}
        foreach chunk [lrange [split [regsub -all -line {^\s*violation type} $text \x01] \x01] 1 end] {
            set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $chunk] {set name}]
            set regular [lmap name $nets {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net isSpecial]} continue
                set name
            }]
            if {[llength $nets] > 0 && [llength $regular] == 0 && ![regexp {inst:|pin:|bterm:} $chunk]} {
                incr held
                continue
            }
            incr markers
            lappend names {*}$regular
        }
        if {$held > 0} {
            puts "top_eco_held: $held markers between held wires and keep-outs not counted"
        }
        return [list $markers [lsort -unique $names]]
    }

    global_route -allow_congestion -verbose
    lassign [route_markers $route_iterations] markers names
    for {set round 0} {$markers > 0 && $round < $repair_rounds} {incr round} {
        set nets {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} break
        puts "top_eco_held: $markers markers left, [llength $nets] of their nets routed again"
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        lassign [route_markers $repair_iterations] markers names
    }

    # The last step counts the markers left from this file.
    write_def $::env(ROUTED)
    set channel [open $drc.count w]
    puts $channel $markers
    close $channel
    puts "top_eco_held: $markers routing markers left"
    if {$markers > 0} {
        error "top_eco_held: $markers routing markers left"
    }

# ---------------------------------------------------------------------------
# Repair on extraction
# ---------------------------------------------------------------------------
} elseif {$step eq "repair"} {
    read_timed
    set block [ord::get_db_block]
    read_base_cells $out/base_cells.txt

    extract moved

    set before_master {}
    set before_place  {}
    foreach inst [$block getInsts] {
        dict set before_master [$inst getName] [[$inst getMaster] getName]
        dict set before_place  [$inst getName] [$inst getLocation]
    }

    # Slew and wire length are repaired on the changed nets only. The rest
    # met the limits in the base, and every cell counts against the change.
    # Slew is repaired 5% inside the limit, because the second route took
    # three repeaters of the moved outputs up to 3 ps past it.
    hold_clock_tree
    set changed {}
    foreach name [read_lines $out/moved.nets] {
        dict set changed $name 1
    }
    set frozen_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL} || [$net isDoNotTouch] || [dict exists $changed [$net getName]]} continue
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
    repair_design -slew_margin 5
    foreach net $frozen_nets {
        $net setDoNotTouch 0
    }

    # The moved outputs are repaired ECO_PORT_MARGIN ps inside their budget,
    # because this view reads the router's extraction, which puts the own
    # tree's clock about 35 ps earlier at SS than sign-off's extraction does,
    # and flat timing counts the budget from a partition register: the moved
    # outputs read up to 58 ps worse in flat timing than here (run R27). The
    # budget of 472 ps is restored after the repair.
    set port_margin $::env(ECO_PORT_MARGIN)
    set moved_outputs [get_ports -filter "direction == output" pred_*]
    set core_reference [at_mean_arrival clk_core]
    set_output_delay {*}$core_reference -max [expr {472 + $port_margin}] $moved_outputs
    puts "top_eco_held: [llength $moved_outputs] moved outputs repaired $port_margin ps inside their budget"
    if {$::env(REPAIR_HOOK) ne ""} {
        source $::env(REPAIR_HOOK)
    }

    # Only ends near a miss are repaired, by sizing and buffers. Clock changes,
    # register copies and rebuilt logic are barred, because the tree, the
    # registers and the logic stay as the base has them. The setup margin,
    # which hold repair keeps too, covers the second route, which now takes
    # only the repaired nets. A margin of 10 ps cost 1,100 more resized cells
    # than 5 ps and broke the change budget. No cell is made smaller: the
    # repair reads the nets that it changes as estimates, and a buffer of
    # pred_tready's enable tree that it weakened (BUFx6f SLVT to BUFx4 LVT)
    # cost that path 40 ps once routed (run R27).
    set setup_margin 5
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_remap -copy_registers off -skip_placing_again -skip_size_down
    repair_timing -hold -hold_margin 0 -setup_margin $setup_margin -copy_registers off -skip_placing_again -skip_size_down
    legalize
    set_output_delay {*}$core_reference -max 472 $moved_outputs

    # Repair also drops the wires of nets whose cells it tried and then put
    # back as they were.
    set unwired {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unwired $net
        }
    }
    release_changed $before_master $before_place $unwired repaired
    release_clock_tree
    write_def $out/repaired.def

# ---------------------------------------------------------------------------
# Fill, checkpoint and change against the base
# ---------------------------------------------------------------------------
} elseif {$step eq "finish"} {
    read_timed
    set block [ord::get_db_block]
    read_base_cells $out/base_cells.txt

    # Fill
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose

    # A DEF holds no supply rules, so fill and new cells are tied here.
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect

    # Checkpoint, written before extraction, which drops the router's patches
    write_db  $out/io.odb
    write_def $out/io.def

    # Timing on extracted wires, the port paths of the change in full
    extract io
    set ports [get_ports {pred_* srs_*}]
    set report [open $out/timing.rpt w]
    foreach corner $corner_names {
        puts $report [format "%-3s setup %7.1f ps  hold %7.1f ps" $corner [worst $corner max] [worst $corner min]]
    }
    close $report
    foreach corner $corner_names {
        foreach delay {max min} {
            report_checks -path_delay $delay -scene $corner -from $ports -group_path_count 5 -format end >> $out/timing.rpt
            report_checks -path_delay $delay -scene $corner -to $ports -group_path_count 5 -format end >> $out/timing.rpt
        }
    }
    report_checks -path_delay max -scene SS -through $ports -fields {fanout cap slew} -digits 1 >> $out/timing.rpt

    # Routing markers that involve a routed net, counted by each route
    set violations 0
    foreach file $::env(DRC) {
        if {![file exists $file] || ![file exists $file.count]} {
            error "top_eco_held: no marker report $file or count $file.count"
        }
        set channel [open $file.count r]
        set text [string trim [read $channel]]
        close $channel
        if {![string is integer -strict $text]} {
            error "top_eco_held: unparsed marker count in $file.count"
        }
        incr violations $text
    }

    # Change against the base
    set added 0
    set resized 0
    set moved 0
    set removed 0
    set present {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set name [$inst getName]
        dict set present $name 1
        # A cell both resized and moved counts in both terms, as in the
        # sign-off command's change goal.
        if {![dict exists $start_master $name]} {
            incr added
            continue
        }
        if {[dict get $start_master $name] ne [$master getName]} {
            incr resized
        }
        if {[dict get $start_place $name] ne [$inst getLocation]} {
            incr moved
        }
    }
    foreach name [dict keys $start_master] {
        if {![dict exists $present $name]} {
            incr removed
        }
    }

    # Clock tree: the same nets, drivers, places and sinks, and the same arrivals
    set start_tree [read_lines $out/base_clock_tree.txt]
    set end_tree [clock_tree_lines]
    set tree_changes 0
    foreach line [lsort -unique [concat $start_tree $end_tree]] {
        if {($line in $start_tree) != ($line in $end_tree)} {
            incr tree_changes
        }
    }
    set start_arrivals {}
    foreach line [read_lines $out/base_arrivals.txt] {
        dict set start_arrivals {*}[split $line " "]
    }
    set arrivals [clock_arrivals $out/arrivals.txt]
    set shift_most 0.0
    set shift_pin  ""
    dict for {pin time} $start_arrivals {
        if {![dict exists $arrivals $pin]} {
            error "top_eco_held: no arrival at $pin after the change"
        }
        set difference [expr {abs([dict get $arrivals $pin] - $time)}]
        if {$difference >= $shift_most} {
            set shift_most $difference
            set shift_pin  $pin
        }
    }

    set channel [open $out/summary.txt w]
    puts $channel [format "%-18s %s"   level $level]
    foreach corner $corner_names {
        puts $channel [format "%-18s %.1f" wns_${corner}_ps  [worst $corner max]]
        puts $channel [format "%-18s %.1f" hold_${corner}_ps [worst $corner min]]
    }
    puts $channel [format "%-18s %d"   drc             $violations]
    puts $channel [format "%-18s %d"   cells_added     $added]
    puts $channel [format "%-18s %d"   cells_resized   $resized]
    puts $channel [format "%-18s %d"   cells_moved     $moved]
    puts $channel [format "%-18s %d"   change_sum      [expr {$added + $resized + $moved}]]
    puts $channel [format "%-18s %d"   cells_removed   $removed]
    puts $channel [format "%-18s %d"   clock_net_lines [llength $start_tree]]
    puts $channel [format "%-18s %d"   clock_changes   $tree_changes]
    puts $channel [format "%-18s %d"   clock_pins      [dict size $start_arrivals]]
    puts $channel [format "%-18s %.2f %s" arrival_shift_ps $shift_most $shift_pin]
    close $channel

} else {
    error "top_eco_held: unknown step $step"
}
