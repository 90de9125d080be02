# ---------------------------------------------------------------------------
# flat_timing.tcl : kfp_top timed flat at one corner and mode
# ---------------------------------------------------------------------------
# Run through tools/run_flat_timing.sh timing (CORNER, MODE and OUT set)

source [file join [file dirname [info script]] hier_load.tcl]

set mode $::env(MODE)
set out  [file normalize $::env(OUT)]
file mkdir $out

set path_count     50
set endpoint_limit 10000

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_kit_views
load_flat
check_annotation [annotated_levels] $out/annotation.rpt

# Reference pins that the SDC's port delays name, kept for the check below
set port_references {}
foreach command {set_input_delay set_output_delay} {
    rename $command ${command}_unwatched
    proc $command {args} [string map [list COMMAND $command] {
        set at [lsearch -exact $args -reference_pin]
        if {$at >= 0} {
            dict set ::port_references [get_full_name [get_pins [lindex $args $at+1]]] 1
        }
        uplevel 1 [list COMMAND_unwatched {*}$args]
    }]
}
# The ECO revision names its own functional constraints in FUNC_SDC.
set sdc $root/constraints/kfp_top.$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)]} {
    set sdc $root/$::env(FUNC_SDC)
}
read_constraints $sdc

# ---------------------------------------------------------------------------
# Reference of the port budgets
# ---------------------------------------------------------------------------
# The top's port budgets count from the mean clk_core arrival of every
# register of the whole design, partitions included, as the sign-off rule
# does for one level. The SDC takes the register nearest that mean as its
# reference pin; the run stops if that pin lies off the mean measured here.
set reference_tolerance 0.5
set sinks [sink_arrivals clk_core]
set flat_mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
set level_times {}
dict for {name time} $sinks {
    dict lappend level_times [expr {[level_of $name] eq "top" ? "top" : "partitions"}] $time
}
set level_means [dict map {level times} $level_times {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}]

set reference_name ""
dict for {name -} $port_references {
    lassign [pin_arrival [get_pins $name]] clock time
    if {$clock ne "clk_core"} continue
    if {abs($time - $flat_mean) > $reference_tolerance} {
        abort [format "reference %s at %.2f ps, %.2f ps off the mean arrival %.2f ps of %d registers" \
            $name $time [expr {$time - $flat_mean}] $flat_mean [dict size $sinks]]
    }
    set reference_name $name
    set reference_time $time
}
if {$reference_name eq ""} {
    abort "the SDC's port budgets name no reference pin on clk_core"
}
note [format "port budgets from %.2f ps (%s)" $reference_time $reference_name]

# ---------------------------------------------------------------------------
# Path classes
# ---------------------------------------------------------------------------
# Levels that a path's data passes through, in order: one partition, top,
# or a crossing such as u_tile0>top>u_pred
proc path_class {path_end} {
    set levels {}
    foreach point [get_property $path_end points] {
        # A few points of a long path list carry no pin, and are skipped.
        if {[catch {get_property $point pin} pin]} continue
        set level [level_of [get_full_name $pin]]
        if {[lindex $levels end] ne $level} {
            lappend levels $level
        }
    }
    if {[llength [lsort -unique $levels]] == 1} {
        return [expr {$levels eq "top" ? "top" : "inside:$levels"}]
    }
    return crossing:[join $levels >]
}

proc path_rows {side count} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend rows [list [get_property $path_end slack] [path_class $path_end] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# Violating endpoints by class, up to the endpoint limit
proc class_counts {side limit} {
    set counts {}
    set path_ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $limit -endpoint_path_count 1]
    foreach path_end $path_ends {
        dict incr counts [lindex [split [path_class $path_end] :] 0]
    }
    if {[llength $path_ends] >= $limit} {
        dict set counts limit_reached $limit
    }
    return $counts
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
note "slack found"

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold.rpt

set setup_rows [path_rows max $path_count]
set hold_rows  [path_rows min $path_count]
set setup_misses [class_counts max $endpoint_limit]
set hold_misses  [class_counts min $endpoint_limit]
note "paths classed"

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set top_source [expr {$dev_unrouted_top ? "synthesized top without parasitics (development run)" : "routed top"}]
set channel [open $out/paths.rpt w]
puts $channel "kfp_top flat, mode $mode, corner $corner, $top_source"
puts $channel ""
puts $channel [format "Port budgets from the mean clk_core arrival of %d registers, %.1f ps" [dict size $sinks] $flat_mean]
puts $channel [format "  top's own %.1f ps, partitions' %.1f ps, reference %s at %.1f ps" \
    [dict get $level_means top] [dict get $level_means partitions] $reference_name $reference_time]
puts $channel ""
puts $channel [format "%-12s %10s %10s" check wns_ps tns_ps]
puts $channel [format "%-12s %10.1f %10.1f" setup $setup_wns $setup_tns]
puts $channel [format "%-12s %10.1f %10.1f" hold $hold_wns $hold_tns]
foreach side {setup hold} {
    puts $channel ""
    set misses [set ${side}_misses]
    if {![dict size $misses]} {
        set misses none
    }
    puts $channel "Violating $side endpoints by class: $misses"
    puts $channel ""
    puts $channel "Worst $side paths, one per endpoint"
    puts $channel [format "%9s  %-32s %s" slack_ps class "startpoint -> endpoint"]
    foreach row [set ${side}_rows] {
        lassign $row slack class from to
        puts $channel [format "%9.1f  %-32s %s -> %s" $slack $class $from $to]
    }
}
close $channel

set worst_setup_class [expr {[llength $setup_rows] ? [lindex $setup_rows 0 1] : "-"}]
set worst_hold_class  [expr {[llength $hold_rows]  ? [lindex $hold_rows 0 1]  : "-"}]
set missed [expr {$setup_wns < 0 || $hold_wns < 0}]
set channel [open $out/summary.txt w]
puts $channel [format "%-6s %-6s %9.1f %10.1f %9.1f %10.1f %-24s %-24s %-5s %s" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns $worst_setup_class $worst_hold_class \
    [expr {$missed ? "MISS" : "met"}] [expr {$dev_unrouted_top ? "dev" : "final"}]]
close $channel

puts "flat timing $mode $corner: setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns; report in $out"
exit [expr {$missed ? 2 : 0}]
