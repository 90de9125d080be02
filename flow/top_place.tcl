# ---------------------------------------------------------------------------
# top_place.tcl : timing-driven placement of the top's own cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The partitions are timed by their abstract views, which the shared
# checkpoint reader does not load.
read_timing
foreach view $::env(ABSTRACT_VIEWS) {
    read_liberty $view
}
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Ports and electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $::env(OUT)/timing.rpt
report_worst_slack -max -digits 1 >  $report
report_tns -digits 1             >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 30 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew input} -digits 1 >> $report

# Worst paths by start and end, to tell the partition ports apart
set channel [open $::env(OUT)/paths.txt w]
puts $channel [format "%-10s %-60s %s" slack start end]
foreach path [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack] {
    puts $channel [format "%-10.1f %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel

# Cells of the top's own (no partitions, no taps), SLVT share and channel use
set block [ord::get_db_block]
set cells 0
set fast 0
set cell_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set partition_area [expr {$partition_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr fast
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set channel [open $::env(OUT)/summary.txt w]
puts $channel [format "%-16s %s"   level $level]
puts $channel [format "%-16s %.1f" wns_ps [sta::worst_slack -max]]
puts $channel [format "%-16s %.1f" tns_ps [sta::total_negative_slack -max]]
puts $channel [format "%-16s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $channel [format "%-16s %d"   cells $cells]
puts $channel [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $channel [format "%-16s %.1f" slvt_pct [expr {100.0 * $fast / $cells}]]
puts $channel [format "%-16s %.1f" channel_use_pct [expr {100.0 * $cell_area / ($core_area - $partition_area)}]]
close $channel

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
