# ---------------------------------------------------------------------------
# top_cts.tcl : partition clock trunk, own trees, repair after the tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] top_corners.tcl]
source [file join [file dirname [info script]] top_clock.tcl]

read_top_corners
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Partition clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would put the partitions on a macro tree of its own. They
# are fed instead by the trunk below, built to the same delay at every pin.
set clock_port [$block findBTerm clk_core]
set port_net   [$clock_port getNet]
set partition_iterms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk_core]
    $iterm disconnect
    dict set partition_iterms [$inst getName] $iterm
}

# ---------------------------------------------------------------------------
# Trunk to the hub
# ---------------------------------------------------------------------------
# From the clock port down to the south channel and east along it to a hub
# at the middle of the die. The partitions' branches and the own tree start
# at the hub, so that their clock paths share the trunk, and repeaters stand
# at most 100 um apart.
set trunk_master BUFx12f_ASAP7_75t_SL
set leaf_master  BUFx4_ASAP7_75t_SL
set repeater_pitch [dbu 100.0]

set die   [$block getDieArea]
set row_y [[[$block findInst [lindex $partition_row 0]] getBBox] yMin]
set trunk_y [expr {$row_y / 2}]
set hub_x [expr {([$die xMin] + [$die xMax]) / 2}]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set start_x [expr {[$die xMin] + [dbu 2.0]}]

# Port to hub, with repeaters along the way
set path_length [expr {($port_y - $trunk_y) + ($hub_x - $start_x)}]
set stages [expr {int(ceil(double($path_length) / $repeater_pitch))}]
set net $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stage * $path_length / $stages}]
    if {$along <= $port_y - $trunk_y} {
        set x $start_x
        set y [expr {$port_y - $along}]
    } else {
        set x [expr {$start_x + $along - ($port_y - $trunk_y)}]
        set y $trunk_y
    }
    set next [clock_net clk_trunk_$stage]
    trunk_buffer clk_trunk_buffer_$stage $trunk_master $x $y $net $next
    set net $next
}
set hub_net $net

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------
# Every branch has the length of the longest, with its repeaters equally
# spaced along it, so that wire and cells match at every corner. A branch to
# a nearer pin first runs away from it for half its excess and then turns.
set branch_length 0
dict for {name iterm} $partition_iterms {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set branch_length [expr {max($branch_length, abs($pin_x - $hub_x))}]
}
set branch_stages [expr {max(1, int(ceil(double($branch_length) / $repeater_pitch)))}]

# branch NAME END_X END_Y: repeaters from the hub along the south channel to
# a leaf buffer at the end, which drives the net returned
proc branch {name end_x end_y {stages -1}} {
    global hub_net hub_x trunk_y branch_length branch_stages trunk_master leaf_master
    if {$stages < 0} {
        set stages $branch_stages
    }
    set length [expr {double($branch_length) * $stages / $branch_stages}]
    set toward [expr {$end_x >= $hub_x ? 1 : -1}]
    set turn [expr {($length - abs($end_x - $hub_x)) / 2.0}]
    set net $hub_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= $turn} {
            set x [expr {$hub_x - $toward * $along}]
        } else {
            set x [expr {$hub_x - $toward * $turn + $toward * ($along - $turn)}]
        }
        set next [clock_net clk_${name}_$stage]
        trunk_buffer clk_${name}_buffer_$stage $trunk_master $x $trunk_y $net $next
        set net $next
    }
    set end_net [clock_net clk_${name}_pin]
    trunk_buffer clk_${name}_leaf $leaf_master $end_x $end_y $net $end_net
    return $end_net
}

# ---------------------------------------------------------------------------
# Own trees
# ---------------------------------------------------------------------------
# The own clk_core registers hang on a root buffer at the hub. The root is
# fed by a branch of its own, as long as the partitions' and with the same
# repeaters, that runs out and back to the hub. The partitions' clock is
# mostly wire up to their pins, which scales little from SS to FF, and a
# root fed by delay buffers alone came 17 ps earlier against them at FF than
# at SS (run R10).
set own_net [clock_net clk_own]
foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "clk_trunk_buffer_0"} {
        $iterm disconnect
        $iterm connect $own_net
    }
}
set own_feed [branch own $hub_x [expr {$trunk_y + [dbu 1.0]}]]
set own_root [trunk_buffer clk_own_root $trunk_master $hub_x [expr {$trunk_y + [dbu 2.0]}] $own_feed $own_net]

# Clock wires run on M5 at 19 ohm/um, against the platform's 51. The nets
# are named, or the tree builder buffers the trunk again.
set_wire_rc -clock -layer M5

# Leaf clusters hold at most 24 registers. Left to the tree builder, the
# output slice's leaves took 34 to 38 registers each, with their buffers
# legalized up to 50 um east of them, and their clock pins reached 61.4 ps
# of slew at TT against the 60 ps allowed (run R26). Clusters of up to 24
# gave 43.8 ps (run R23).
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : ""}]
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_size 24 \
    -clk_nets [list [$own_net getName] [[[$block findBTerm clk_reg] getNet] getName]] \
    {*}$tree_options

# ---------------------------------------------------------------------------
# Partition branches
# ---------------------------------------------------------------------------
dict for {name iterm} $partition_iterms {
    lassign [$iterm getAvgXY] - pin_x pin_y
    $iterm connect [branch $name $pin_x [expr {$pin_y - [dbu 2.0]}]]
}

# ---------------------------------------------------------------------------
# Trunk buffers on fixed sites
# ---------------------------------------------------------------------------
# Legalizing spread the six buffers planned at the hub up to 37 um along the
# channel, which made the branch to u_tile2 60 um longer than the others and
# about 20 ps late at SS and FF alike. Pads, which are cells, cannot even
# that out at both corners. The trunk's buffers therefore go onto the
# nearest free sites, a row apart where two fall on one spot, and stay there.
proc fix_trunk_sites {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict set rows $y [list $x [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
    }
    set heights [lsort -integer [dict keys $rows]]
    set taken {}
    set loose {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^clk_(trunk|\S+)_buffer_\d+$|^clk_own_root$} $name]} continue
        if {[$inst getPlacementStatus] eq "FIRM"} {
            set box [$inst getBBox]
            lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
        } else {
            lappend loose $inst
        }
    }
    foreach inst $loose {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set index 0
        foreach height $heights {
            if {$height <= $y} {
                set index [lsearch -exact $heights $height]
            }
        }
        for {set try 0} {$try < 24} {incr try} {
            set row_index [expr {$index + ($try % 2 ? ($try + 1) / 2 : -$try / 2)}]
            set row_y [lindex $heights $row_index]
            lassign [dict get $rows $row_y] origin orient site_width -
            set site_x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
            set free 1
            foreach other $taken {
                lassign $other other_y low high
                if {$other_y == $row_y && $site_x < $high && $site_x + $width > $low} {
                    set free 0
                    break
                }
            }
            if {$free} break
        }
        if {!$free} {
            error "top_cts: no free site for [$inst getName]"
        }
        $inst setOrient $orient
        $inst setLocation $site_x $row_y
        $inst setPlacementStatus FIRM
        lappend taken [list $row_y $site_x [expr {$site_x + $width}]]
    }
}

# Legal places before the pins are measured
fix_trunk_sites
detailed_placement

# ---------------------------------------------------------------------------
# Balance of the partition pins
# ---------------------------------------------------------------------------
# What legalizing and the pins' loads leave is trimmed at SS.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_partition_pins {estimate_parasitics -placement} tree

# ---------------------------------------------------------------------------
# Own branch length
# ---------------------------------------------------------------------------
# The own tree takes longer than a partition's, so with a full-length branch
# the own registers came 42 ps after the partitions' registers at SS and 44
# ps at FF, with no delay stage left to take out (run R12). The branch loses
# whole stages until the own registers come no later than half a delay
# stage, and delay buffers then bring them in.
proc rebuild_own_branch {stages} {
    global hub_x trunk_y
    set block [ord::get_db_block]
    set root [$block findInst clk_own_root]
    set doomed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clk_own_buffer_* $name] || $name eq "clk_own_leaf"} {
            lappend doomed $inst
        }
    }
    unset_dont_touch [get_cells [list clk_own_root {*}[lmap inst $doomed {$inst getName}]]]
    set nets [lmap inst $doomed {[$inst findITerm Y] getNet}]
    foreach inst $doomed {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    set feed [branch own $hub_x [expr {$trunk_y + [dbu 1.0]}] $stages]
    [$root findITerm A] connect $feed
    set_dont_touch [get_cells clk_own_root]
}

set own_stages $branch_stages
while {$own_stages > 0} {
    set offset [expr {[own_offset] - $own_estimate_excess}]
    puts [format "top_cts: own branch of %d stages, own registers %+.1f ps from the partitions' registers" $own_stages $offset]
    if {$offset <= 7.0} break
    incr own_stages -1
    rebuild_own_branch $own_stages
    fix_trunk_sites
    detailed_placement
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Own registers at the partitions' leaf arrival
# ---------------------------------------------------------------------------
place_own_registers {estimate_parasitics -placement} tree

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 1000 -format end > $::env(OUT)/hold_before_repair.rpt
# Setup is repaired 10 ps past the check. Flat timing reads the top's port
# paths about 4 ps worse than the top's own view, and the hold buffers that
# the route stage puts on the output slice's inputs take a few ps more.
set setup_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_top_insertion $::env(OUT)/insertion.txt
set channel [open $::env(OUT)/trunk.txt w]
puts $channel [format "%-10s %8s %6s" partition ss_ps pads]
dict for {name time} [partition_arrivals SS] {
    puts $channel [format "%-10s %8.1f %6d" $name $time [llength [get_cells -quiet clk_${name}_pad_*]]]
}
close $channel

set report $::env(OUT)/timing.rpt
report_worst_slack -max -digits 1 >  $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1              >> $report
foreach corner $corner_names {
    report_checks -path_delay max -scene $corner -group_path_count 10 -format end >> $report
    report_checks -path_delay min -scene $corner -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -fields {fanout cap slew input} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew input} -digits 1 >> $report

set channel [open $::env(OUT)/summary.txt w]
puts $channel [format "%-14s %s"   level $level]
puts $channel [format "%-14s %.1f" wns_ps  [sta::worst_slack -max]]
puts $channel [format "%-14s %.1f" tns_ps  [sta::total_negative_slack -max]]
puts $channel [format "%-14s %.1f" hold_ps [sta::worst_slack -min]]
close $channel
