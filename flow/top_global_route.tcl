# ---------------------------------------------------------------------------
# top_global_route.tcl : top global route and channel loads
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_timing
foreach view $::env(ABSTRACT_VIEWS) {
    read_liberty $view
}
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Overflow is accepted here so that the channel report below can show where
# it lies. The router writes its report only when there is overflow, so an
# old one is removed first.
file delete $::env(OUT)/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT)/congestion.rpt
write_guides $::env(OUT)/route.guide

estimate_parasitics -global_routing
set report $::env(OUT)/timing.rpt
report_worst_slack -max -digits 1 >  $report
report_tns -digits 1             >> $report
report_checks -path_delay max -group_path_count 30 -format end >> $report

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# Boxes between the partitions: the south and north channels over the whole
# width, and one vertical channel at each end and between neighbours.
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
foreach {name orientation} $partition_row {
    set box [[$block findInst $name] getBBox]
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_y0 [lindex $boxes 1 1]
set row_y1 [lindex $boxes 1 3]
set channels [list \
    south [list [$die xMin] [$die yMin] [$die xMax] $row_y0] \
    north [list [$die xMin] $row_y1 [$die xMax] [$die yMax]]]
set previous [$die xMin]
set west_name west
foreach {name box} $boxes {
    lappend channels $west_name-$name [list $previous $row_y0 [lindex $box 0] $row_y1]
    set previous [lindex $box 2]
    set west_name $name
}
lappend channels $west_name-east [list $previous $row_y0 [$die xMax] $row_y1]

# Overflow of the congested gcells, by channel
set overflow {}
foreach name [dict keys $channels] {
    dict set overflow $name 0
}
dict set overflow elsewhere 0
set lines {}
if {[file exists $::env(OUT)/congestion.rpt]} {
    set channel [open $::env(OUT)/congestion.rpt r]
    set lines [split [read $channel] "\n"]
    close $channel
}
set excess 0
foreach line $lines {
    if {[regexp {congestion:(\d+)} $line -> excess]} continue
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
    set x [dbu [expr {($x0 + $x1) / 2}]]
    set y [dbu [expr {($y0 + $y1) / 2}]]
    set where elsewhere
    dict for {name box} $channels {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            set where $name
            break
        }
    }
    dict incr overflow $where $excess
}

# Nets that cross each channel: along it (the widest of its cross-sections,
# sampled every 5 um) and across it (at its middle line)
set horizontal {M2 M4 M6}
set guides {}
set channel [open $::env(OUT)/route.guide r]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 5} {
        lassign $line x0 y0 x1 y1 layer
        lappend guides [list [expr {$layer in $horizontal}] $x0 $y0 $x1 $y1 $net]
    } elseif {[llength $line] == 1 && $line ni {( )}} {
        set net $line
    }
}
close $channel

# Nets that a set of cut lines sees; each guide counts at every cut it spans
proc widest_cut {guides want_horizontal along_x first last step low high} {
    array set seen {}
    foreach guide $guides {
        lassign $guide is_horizontal x0 y0 x1 y1 net
        if {$is_horizontal != $want_horizontal} continue
        if {$along_x} {
            lassign [list $x0 $x1 $y0 $y1] from to side0 side1
        } else {
            lassign [list $y0 $y1 $x0 $x1] from to side0 side1
        }
        if {$side1 <= $low || $side0 >= $high} continue
        set begin [expr {max(0, int(ceil(double($from - $first) / $step)))}]
        set end   [expr {min(int(($last - $first) / $step), int(floor(double($to - $first - 1) / $step)))}]
        for {set index $begin} {$index <= $end} {incr index} {
            set seen($index,$net) 1
        }
    }
    set counts {}
    foreach key [array names seen] {
        dict incr counts [lindex [split $key ,] 0]
    }
    set widest 0
    foreach {index count} $counts {
        set widest [expr {max($widest, $count)}]
    }
    return $widest
}

set step [dbu 5.0]
set channel [open $::env(OUT)/channels.txt w]
puts $channel [format "%-16s %9s %9s %9s %9s %8s %8s %8s" channel x0 y0 x1 y1 along across overflow]
dict for {name box} $channels {
    lassign $box x0 y0 x1 y1
    if {$name in {south north}} {
        set along  [widest_cut $guides 1 1 [expr {$x0 + $step / 2}] $x1 $step $y0 $y1]
        set middle [expr {($y0 + $y1) / 2}]
        set across [widest_cut $guides 0 0 $middle $middle $step $x0 $x1]
    } else {
        set along  [widest_cut $guides 0 0 [expr {$y0 + $step / 2}] $y1 $step $x0 $x1]
        set middle [expr {($x0 + $x1) / 2}]
        set across [widest_cut $guides 1 1 $middle $middle $step $y0 $y1]
    }
    puts $channel [format "%-16s %9.3f %9.3f %9.3f %9.3f %8d %8d %8d" $name \
        [um $x0] [um $y0] [um $x1] [um $y1] $along $across [dict get $overflow $name]]
}
puts $channel [format "%-16s %9s %9s %9s %9s %8s %8s %8d" elsewhere - - - - - - [dict get $overflow elsewhere]]
close $channel

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/global_route.odb
write_def $::env(OUT)/global_route.def
