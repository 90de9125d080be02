# ---------------------------------------------------------------------------
# clock_report.tcl : clock insertion by level and across the top
# ---------------------------------------------------------------------------
# Run through tools/run_flat_timing.sh clock (CORNER, SCOPE and OUT set)

source [file join [file dirname [info script]] hier_load.tcl]
source $root/flow/corners.tcl

set scope $::env(SCOPE)
set out   [file normalize $::env(OUT)]
file mkdir $out

# Targets
set port_insertion_ps  250.0
set port_tolerance_ps  15.0
set insertion_limit_ps 300.0
set pin_spread_ps      10.0
set top_port_window_ps 30.0

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------
set rows {}
set missed 0

# Row of the table: group, clock, count, least, mean, most, target, result
proc add_row {group clock stats {target -} {result -}} {
    global rows scope corner missed
    lassign $stats count low mean high
    if {$count == 0} {
        abort "no clock arrival found for $group"
    }
    if {$result eq "miss"} {
        set missed 1
    }
    lappend rows [format "%-6s %-10s %-26s %-9s %7d %9.1f %9.1f %9.1f %9.1f  %-12s %s" \
        $corner $scope $group $clock $count $low $mean $high [expr {$high - $low}] $target $result]
}

proc spread {times} {
    if {![llength $times]} {
        return {0 0 0 0}
    }
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc arrivals {pins} {
    lmap pin $pins {lindex [pin_arrival $pin] 1}
}

# ---------------------------------------------------------------------------
# One partition alone, clocked from its own clk_core port
# ---------------------------------------------------------------------------
if {$scope in {kfp_tile kfp_pred}} {
    read_kit_views
    load_level $scope
    check_annotation top $out/$scope.annotation.rpt
    read_constraints $root/constraints/$scope.func.sdc

    set all_pins  [dict values [register_pins]]
    set port_pins [dict values [port_register_pins]]
    set all_stats  [spread [arrivals $all_pins]]
    set port_stats [spread [arrivals $port_pins]]

    add_row all_registers clk_core $all_stats "<= $insertion_limit_ps" \
        [expr {[lindex $all_stats 3] <= $insertion_limit_ps ? "met" : "miss"}]

    # The 250 ps target holds at SS. The FF check, one window for both
    # partitions, is made by the runner from the two FF rows.
    if {$corner eq "SS"} {
        add_row port_registers clk_core $port_stats "$port_insertion_ps+-$port_tolerance_ps" \
            [expr {abs([lindex $port_stats 1] - $port_insertion_ps) <= $port_tolerance_ps \
                && abs([lindex $port_stats 3] - $port_insertion_ps) <= $port_tolerance_ps ? "met" : "miss"}]
    } else {
        add_row port_registers clk_core $port_stats "see_both"
    }

# ---------------------------------------------------------------------------
# The top, flat
# ---------------------------------------------------------------------------
} elseif {$scope eq "flat"} {
    read_kit_views
    load_flat
    check_annotation [annotated_levels] $out/flat.annotation.rpt
    read_constraints $root/constraints/kfp_top.func.sdc

    # Partition clock pins, by the leaf loads of the port net inside
    set pin_times {}
    dict for {instance module} $partitions {
        set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk_core] -filter "direction == input"]
        if {![llength $loads]} {
            abort "no load found on $instance/clk_core"
        }
        set stats [spread [arrivals $loads]]
        add_row $instance/clk_core clk_core $stats
        lappend pin_times [lindex $stats 2]
    }
    set pin_stats [spread $pin_times]
    add_row partition_pins clk_core $pin_stats "<= $pin_spread_ps" \
        [expr {[lindex $pin_stats 3] - [lindex $pin_stats 1] <= $pin_spread_ps ? "met" : "miss"}]

    # Registers by level and clock
    set groups {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        lassign [pin_arrival $pin] clock time
        dict lappend groups [list [level_of [get_full_name $pin]] $clock] $time
    }

    foreach clock {clk_core clk_reg} {
        if {![dict exists $groups [list top $clock]]} {
            abort "no top register on $clock"
        }
        add_row top_registers $clock [spread [dict get $groups [list top $clock]]]
    }
    set leaf_times {}
    dict for {instance module} $partitions {
        if {![dict exists $groups [list $instance clk_core]]} {
            abort "no register of $instance on clk_core"
        }
        set times [dict get $groups [list $instance clk_core]]
        add_row $instance/registers clk_core [spread $times]
        lappend leaf_times {*}$times
    }
    set leaf_stats [spread $leaf_times]
    add_row partition_registers clk_core $leaf_stats

    # Top's own clk_core registers against the partitions' mean leaf arrival
    set top_stats [spread [dict get $groups {top clk_core}]]
    set leaf_mean [lindex $leaf_stats 2]
    add_row top_minus_partition_mean clk_core \
        [list [lindex $top_stats 0] [expr {[lindex $top_stats 1] - $leaf_mean}] \
              [expr {[lindex $top_stats 2] - $leaf_mean}] [expr {[lindex $top_stats 3] - $leaf_mean}]]

    # Top's port registers against the own registers' mean arrival
    set data_inputs  [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
        {^(clk_core|clk_reg|rst_core_n|rst_reg_n|scan_en|test_mode|scan_in\[16\]|reg_.*)$}]
    set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] \
        {^(scan_out\[16\]|reg_.*)$}]
    set registers [register_pins]
    set port_cells {}
    foreach path [find_timing_paths -from [get_ports $data_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[get_ports -quiet [get_full_name $end]] eq ""} {
            dict set port_cells [get_full_name [get_cells -of_objects $end]] 1
        }
    }
    foreach path [find_timing_paths -to [get_ports $data_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_ports -quiet [get_full_name $start]] eq ""} {
            dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
        }
    }
    set port_times {}
    foreach name [dict keys $port_cells] {
        if {[level_of $name] ne "top" || ![dict exists $registers $name]} continue
        lassign [pin_arrival [dict get $registers $name]] clock time
        if {$clock eq "clk_core"} {
            lappend port_times $time
        }
    }
    set own_mean [lindex $top_stats 2]
    set port_stats [spread $port_times]
    add_row top_port_minus_own_mean clk_core \
        [list [lindex $port_stats 0] [expr {[lindex $port_stats 1] - $own_mean}] \
              [expr {[lindex $port_stats 2] - $own_mean}] [expr {[lindex $port_stats 3] - $own_mean}]] \
        "+-$top_port_window_ps" \
        [expr {max(abs([lindex $port_stats 1] - $own_mean), abs([lindex $port_stats 3] - $own_mean)) <= $top_port_window_ps ? "met" : "miss"}]
} else {
    abort "SCOPE must be kfp_tile, kfp_pred or flat, not $scope"
}

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------
set channel [open $out/$scope.rows w]
foreach row $rows {
    puts $channel $row
}
close $channel
puts [join $rows \n]
exit [expr {$missed ? 2 : 0}]
