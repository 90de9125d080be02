# ---------------------------------------------------------------------------
# route.tcl : global and detailed routing, fill
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corners
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The platform's 0.25 on every layer, as the placement's congestion estimate used
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Port register leaves
# ---------------------------------------------------------------------------
# The placement estimate misjudged single leaves of the tree by -12 to +4 ps
# against sign-off's extraction, and the tile's port registers came out over
# 29.4 ps (run R11). The global routes' estimate reads every leaf 17 +- 2 ps
# late but keeps their order, so a leaf whose port registers lie more than
# port_spread_goal ahead of the latest gets a pad in front of it here.
set port_spread_goal 20.0
set leaf_pad_master  BUFx2_ASAP7_75t_SL

proc port_leaves {registers} {
    set leaves {}
    dict for {name pin} $registers {
        set time [clock_arrival $pin SS]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $time
    }
    return $leaves
}

set block [ord::get_db_block]
set port_registers [port_register_pins]
set pads 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -global_routing
    set leaves [port_leaves $port_registers]
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
    set earliest [tcl::mathfunc::min {*}[concat {*}[dict values $leaves]]]
    puts [format "route: round %d, port registers %.1f to %.1f ps at SS on global routes" $round $earliest $latest]
    set early {}
    dict for {leaf times} $leaves {
        if {[tcl::mathfunc::min {*}$times] < $latest - $port_spread_goal} {
            lappend early $leaf
        }
    }
    if {![llength $early]} break
    foreach leaf $early {
        set inst [$block findInst $leaf]
        set input [$inst findITerm A]
        set upper [$input getNet]
        set net [odb::dbNet_create $block ${leaf}_pad_net_$round]
        $net setSigType CLOCK
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_pad_master] ${leaf}_pad_$round]
        $input disconnect
        [$pad findITerm A] connect $upper
        [$pad findITerm Y] connect $net
        $input connect $net
        lassign [$inst getLocation] x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        incr pads
    }
    puts "route: round $round, [llength $early] port register leaves padded"
    global_route -congestion_report_file $::env(OUT)/congestion.rpt
}
puts "route: $pads leaf pads"

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup

# Registers at the end of long input wires, where the level names the ports
if {[info exists far_input_ports]} {
    set far_ports [get_ports -quiet $far_input_ports]
    if {[llength $far_ports] == 0} {
        error "route: no port matches $far_input_ports"
    }
    set far_clocks {}
    foreach path [find_timing_paths -from $far_ports -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        lappend far_clocks {*}[get_pins -of_objects $cell -filter "direction == input && is_register_clock"]
    }
    if {[llength $far_clocks] == 0} {
        error "route: no register behind $far_input_ports"
    }
    set_clock_uncertainty -hold $far_input_uncertainty $far_clocks
    puts "route: [llength $far_clocks] registers behind long input wires"
}
repair_timing -hold -hold_margin 10
if {[info exists far_input_ports]} {
    unset_clock_uncertainty -hold $far_clocks
}
detailed_placement
check_placement -verbose
global_connect

# Cells moved or added by the repair are routed again.
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose
estimate_parasitics -global_routing
set report $::env(OUT)/global_route.rpt
report_worst_slack -max -digits 1 >  $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1              >> $report
report_clock_skew -digits 1       >> $report
foreach corner $corner_names {
    report_checks -path_delay max -scene $corner -group_path_count 10 -format end >> $report
    report_checks -path_delay min -scene $corner -group_path_count 10 -format end >> $report
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit's LEF states no antenna rules and the library has no diode, so the
# check is run for the record and nothing is repaired.
check_antennas

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1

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
write_db  $::env(OUT)/route.odb
write_def $::env(OUT)/route.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/route.spef
read_spef $::env(OUT)/route.spef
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
