# ---------------------------------------------------------------------------
# top_route.tcl : top global and detailed routing, fill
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

# Settings of the router's own for the repairs, from the tool layer
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
}

# Overflow is accepted and counted in the summary, so that the detailed
# router can take on what is left in the south channel and the routing check
# judges the result. The router keeps its congestion report's name and writes
# the file only where gcells overflow, so an old one is removed first.
proc route_globally {file} {
    file delete $file
    global_route -allow_congestion -congestion_report_file $file -verbose
}

# Tracks short at the end of a global route, from its congestion report
proc overflow {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file r]
    set total 0
    foreach {- excess} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
        incr total $excess
    }
    close $channel
    return $total
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
route_globally $::env(OUT)/congestion.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup

# Hold is not repaired here. Against the partitions' clock pins, the global
# route estimate puts the own registers' clock about 50 ps later at FF than
# extraction does, so paths from a partition into top registers looked short.
# Hold buffers then went onto the predictor's out_valid logic, which the
# output slice's 128 data registers share as their enable. The trim stage
# repairs hold on extraction.
detailed_placement
check_placement -verbose
global_connect

# Cells moved or added by the repair are routed again.
route_globally $::env(OUT)/congestion.rpt
set overflow [overflow $::env(OUT)/congestion.rpt]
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
# The layer bounds are given again here so that no pin access or patch
# reaches M8 and M9, which carry only the supply straps.
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1]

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
# One extraction serves both corners. It is read for each corner by name,
# because a single read left the fast corner's hold a few ps off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/route.spef
foreach corner $corner_names {
    read_spef -corner $corner $::env(OUT)/route.spef
}
report_top_insertion $::env(OUT)/insertion.txt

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
puts $channel [format "%-14s %.1f" wns_ps   [sta::worst_slack -max]]
puts $channel [format "%-14s %.1f" tns_ps   [sta::total_negative_slack -max]]
puts $channel [format "%-14s %.1f" hold_ps  [sta::worst_slack -min]]
puts $channel [format "%-14s %d"   drc      $violations]
puts $channel [format "%-14s %d"   overflow $overflow]
close $channel
