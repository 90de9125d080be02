# ---------------------------------------------------------------------------
# place.tcl : timing-driven placement and electrical repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_checkpoint $::env(IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -skip_initial_place -density $place_density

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

# Supplies of the buffers that repair added
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Nets that the level keeps from repair, to the end of the flow
if {[info exists repair_kept_pins]} {
    set kept_nets [get_nets -quiet -of_objects [get_pins -quiet $repair_kept_pins]]
    if {[llength $kept_nets] == 0} {
        error "place: no net reaches $repair_kept_pins"
    }
    set_dont_touch $kept_nets
    puts "place: [llength $kept_nets] nets kept from repair"
}

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $::env(OUT)/timing.rpt
report_worst_slack -max -digits 1 >  $report
report_tns -digits 1             >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew input} -digits 1 >> $report

# Worst paths with their logic depth (cells between start and end)
set channel [open $::env(OUT)/paths.txt w]
puts $channel [format "%-10s %-6s %-70s %s" slack depth start end]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[llength $cells] == 0 || [lindex $cells end] ne $cell} {
            lappend cells $cell
        }
    }
    puts $channel [format "%-10.1f %-6d %-70s %s" [get_property $path slack] [expr {max([llength $cells] - 2, 0)}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel

# Cells, SLVT share and utilisation (cells, taps and macros over the core)
set block [ord::get_db_block]
set cells 0
set fast 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr fast
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set channel [open $::env(OUT)/summary.txt w]
puts $channel [format "%-14s %s"   level $level]
puts $channel [format "%-14s %.1f" wns_ps [sta::worst_slack -max]]
puts $channel [format "%-14s %.1f" tns_ps [sta::total_negative_slack -max]]
puts $channel [format "%-14s %d"   cells $cells]
puts $channel [format "%-14s %.1f" slvt_pct [expr {100.0 * $fast / $cells}]]
puts $channel [format "%-14s %.1f" utilisation_pct [expr {100.0 * $area / $core_area}]]
close $channel

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
