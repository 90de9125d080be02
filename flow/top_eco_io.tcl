# ---------------------------------------------------------------------------
# top_eco_io.tcl : prediction pins moved on the routed top
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] top_corners.tcl]

read_top_corners
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set out   $::env(OUT)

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
        error "top_eco_io: no $delay path at $corner"
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Worst slack at each corner, then the port paths of the change in full
proc report_stage {tag} {
    global out corner_names
    set ports [get_ports {pred_* srs_*}]
    set report [open $out/$tag.rpt w]
    foreach corner $corner_names {
        puts $report [format "%-3s setup %7.1f ps  hold %7.1f ps" $corner [worst $corner max] [worst $corner min]]
    }
    close $report
    foreach corner $corner_names {
        foreach delay {max min} {
            report_checks -path_delay $delay -scene $corner -from $ports -group_path_count 5 -format end >> $out/$tag.rpt
            report_checks -path_delay $delay -scene $corner -to $ports -group_path_count 5 -format end >> $out/$tag.rpt
        }
    }
    report_checks -path_delay max -scene SS -through $ports -fields {fanout cap slew} -digits 1 >> $out/$tag.rpt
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

# Clock arrival at every partition pin and own register, by corner, also
# written to a file for the clock comparison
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

# ---------------------------------------------------------------------------
# Base database under the new budgets
# ---------------------------------------------------------------------------
set start_master {}
set start_place  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    dict set start_master [$inst getName] [$master getName]
    dict set start_place  [$inst getName] [$inst getLocation]
}
set start_tree [clock_tree_lines]

extract base
report_stage base
report_top_insertion $out/base_insertion.txt
set start_arrivals [clock_arrivals $out/base_arrivals.txt]

# ---------------------------------------------------------------------------
# Clock tree held
# ---------------------------------------------------------------------------
# The clock nets and every cell on them, sinks included, are held, so that
# the tree keeps its cells and its load. The marks are taken off again before
# the database is written.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
}
puts "top_eco_io: [llength $held] clock nets and cells held"

# Every clock pin must sit on a clock net, or its wires would be routed again.
foreach inst [$block getInsts] {
    foreach pin {CLK clk_core clk_reg} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
            error "top_eco_io: [$inst getName]/$pin on [[$iterm getNet] getName], which is no clock net"
        }
    }
}

# ---------------------------------------------------------------------------
# Pin move
# ---------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set moved_ports {}
foreach bterm [$block getBTerms] {
    if {[string match pred_* [$bterm getName]]} {
        lappend moved_ports $bterm
    }
}
if {[llength $moved_ports] == 0} {
    error "top_eco_io: no pred_* port"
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
    error "top_eco_io: pred_* pins on several layers: $pin_layer"
}
set track_pitch [lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]] getGridPatternX 0] 2]
set third_end [expr {[[$block getDieArea] xMin] + [[$block getDieArea] dx] / 3}]
set shift [expr {int(ceil(double($span_end - $third_end) / $track_pitch)) * $track_pitch}]
puts [format "top_eco_io: %d pins on %s shifted west by %.3f um" [llength $moved_ports] $pin_layer [um $shift]]

foreach bterm $moved_ports {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    place_pin -pin_name [$bterm getName] -layer $pin_layer -placed_status \
        -location [list [um [expr {([$box xMin] + [$box xMax]) / 2 - $shift}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -pin_size [list [um [$box getDX]] [um [$box getDY]]]
}

# ---------------------------------------------------------------------------
# Port chains follow their pins
# ---------------------------------------------------------------------------
# Between the prediction slice and each pin stand the buffers that repair put
# along the old route: repeaters in the channel, an output buffer beside the
# pin, and the hold chain of pred_tready. Left there, each net would run
# east from the slice and back west past it. Every buffer of such a chain
# east of the slice's region is mirrored about the predictor's middle, where
# the slice sits, so it keeps its distance from the slice on the new side.
proc is_buffer {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

set slice_box [lindex [[$block findRegion u_pred_out] getBoundaries] 0]
set predictor [$block findInst u_pred]
set axis [expr {[[$predictor getBBox] xMin] + [[$predictor getBBox] getDX] / 2}]

set chain_cells {}
foreach bterm $moved_ports {
    set net [$bterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] <= 2} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_buffer $inst] || [dict exists $chain_cells [$inst getName]]} continue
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
    if {$x + $width <= [$slice_box xMax]} continue
    $inst setLocation [expr {2 * $axis - $x - $width}] $y
    incr mirrored
}
puts "top_eco_io: [dict size $chain_cells] chain cells, $mirrored mirrored about x = [format %.3f [um $axis]] um"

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
puts "top_eco_io: $repeaters repeaters on chain nets over $repeater_span um"

# ---------------------------------------------------------------------------
# Legalize the moved cells
# ---------------------------------------------------------------------------
# Every cell that the change leaves alone is locked while the legalizer runs,
# so only moved, new and resized cells take new sites.
proc legalize {} {
    global block start_master start_place
    set locked {}
    foreach inst [$block getInsts] {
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
legalize

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# The moved nets could not be routed alone. They pass the clock trunk's hub
# west of the slice, and an incremental route of the 562 changed nets left
# eight shorts there after 25 minutes, which rerouting the nets named in them
# made worse. The first route therefore takes every signal net again around
# the clock wires, which closed in four minutes. Its new neighbours load the
# clock wires more than the base's did, and moved the partition pins' clock
# arrival by up to 17 ps at SS. The clock nets go first in every route, so
# that they give way last. Later routes take only the nets that repair
# changed, and the nets named in any markers left, a few rounds at most.
# Routes end after a count of iterations rather than a time, so that a run
# repeats on a loaded machine. The router rests after a few starts without
# gain unless it is given a time limit, so one hour stands as a far bound.
set route_iterations  40
set repair_iterations 12
set repair_rounds     3

proc route_markers {iterations} {
    global block signal_layers out
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets [$net getName]
        }
    }
    detailed_route -output_drc $out/drc.rpt -verbose 1 \
        -first_nets $clock_nets -droute_end_iter $iterations -droute_time_limit 3600 \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1]
    set channel [open $out/drc.rpt r]
    set text [read $channel]
    close $channel
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        lappend names $name
    }
    return [list [regexp -all -line {^\s*violation type} $text] [lsort -unique $names]]
}

proc destroy_wires {nets} {
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc reroute {nets} {
    global block route_iterations repair_iterations repair_rounds
    if {$nets eq "all"} {
        set nets [lmap net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
            set net
        }]
    }
    destroy_wires $nets
    puts "top_eco_io: [llength [lsort -unique $nets]] nets routed again"
    global_route -end_incremental
    lassign [route_markers $route_iterations] markers names
    for {set round 0} {$markers > 0 && $round < $repair_rounds} {incr round} {
        set nets {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                lappend nets $net
            }
        }
        puts "top_eco_io: $markers markers left, [llength $nets] of their nets routed again"
        global_route -start_incremental
        destroy_wires $nets
        global_route -end_incremental
        lassign [route_markers $repair_iterations] markers names
    }
    if {$markers > 0} {
        error "top_eco_io: $markers routing markers left"
    }
}

proc nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

reroute all
extract moved
report_stage moved

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only ends near a miss are repaired, by sizing and buffers. Clock changes,
# register copies and rebuilt logic are barred, because the tree, the
# registers and the logic stay as the base has them. The setup margin, which
# hold repair keeps too, covers the second route: without it that route left
# pred_tready 8 ps short through hold buffers that repair had put on its
# registers' D pins.
set setup_margin 10

# Slew is repaired 5% inside the limit, because the second route took three
# repeaters of the moved outputs up to 3 ps past it.
set slew_margin 5

set before_master {}
set before_place  {}
foreach inst [$block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_place  [$inst getName] [$inst getLocation]
}

# The moved outputs are repaired port_margin ps inside their budget. Flat
# timing takes its port reference inside a partition, whose clock path
# leaves the launching register's at the hub, while the top's own view takes
# an own register, credits the own branch that both share (69 ps of clock
# reconvergence at SS on pred_tvalid in run R14) and lies 9 ps later than
# the mean of the whole design. An output that met the own view by 24.7 ps
# missed flat timing by 15.5 ps, a loss of 40 ps. The budget of 472 ps that
# the ECO's SDC gives is restored after the repair.
set port_margin $::env(ECO_PORT_MARGIN)
set moved_outputs [get_ports -filter "direction == output" pred_*]
set core_reference [at_mean_arrival clk_core]
set_output_delay {*}$core_reference -max [expr {472 + $port_margin}] $moved_outputs
puts "top_eco_io: [llength $moved_outputs] moved outputs repaired $port_margin ps inside their budget"

# The router's own repair settings (REPAIR_HOOK): with its default price of
# area, setup repair stopped 95 ps short of that target after sizing alone,
# and the change is bounded by its count of cells, not by area.
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
}

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_remap -copy_registers off -skip_placing_again
repair_timing -hold -hold_margin 0 -setup_margin $setup_margin -copy_registers off -skip_placing_again
legalize
set_output_delay {*}$core_reference -max 472 $moved_outputs

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName] &&
        [dict get $before_place $name] eq [$inst getLocation]} continue
    lappend touched {*}[nets_of $inst]
}
puts "top_eco_io: [llength [lsort -unique $touched]] nets changed by repair"
reroute $touched

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
foreach object $held {
    $object setDoNotTouch 0
}
write_db  $out/io.odb
write_def $out/io.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract io
report_stage timing
report_top_insertion $out/insertion.txt

set violations 0
if {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}

# ---------------------------------------------------------------------------
# Change against the base
# ---------------------------------------------------------------------------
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
    if {![dict exists $start_master $name]} {
        incr added
    } elseif {[dict get $start_master $name] ne [$master getName]} {
        incr resized
    } elseif {[dict get $start_place $name] ne [$inst getLocation]} {
        incr moved
    }
}
foreach name [dict keys $start_master] {
    if {![dict exists $present $name]} {
        incr removed
    }
}

# Clock tree: the same nets, drivers, places and sinks, and the same arrivals
set end_tree [clock_tree_lines]
set tree_changes 0
foreach line [lsort -unique [concat $start_tree $end_tree]] {
    if {($line in $start_tree) != ($line in $end_tree)} {
        incr tree_changes
    }
}
set arrivals [clock_arrivals $out/arrivals.txt]
set shift_most 0.0
set shift_pin  ""
dict for {pin time} $start_arrivals {
    if {![dict exists $arrivals $pin]} {
        error "top_eco_io: no arrival at $pin after the change"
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
puts $channel [format "%-18s %d"   cells_removed   $removed]
puts $channel [format "%-18s %d"   clock_net_lines [llength $start_tree]]
puts $channel [format "%-18s %d"   clock_changes   $tree_changes]
puts $channel [format "%-18s %d"   clock_pins      [dict size $start_arrivals]]
puts $channel [format "%-18s %.2f %s" arrival_shift_ps $shift_most $shift_pin]
close $channel
