# ---------------------------------------------------------------------------
# top_clock.tcl : trims of the top's clock trunk
# ---------------------------------------------------------------------------

set pad_master   BUFx2_ASAP7_75t_SL
set delay_master BUFx2_ASAP7_75t_L

# Partition registers' mean arrival behind the clock pin, by partition and
# corner, from each partition's report of its routed tree
set leaf_insertion {}
foreach file $::env(PARTITION_INSERTION) {
    set partition [file tail [file dirname [file dirname $file]]]
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+all_registers\s+(\d+)\s+\S+\s+(\S+)} $line -> corner count mean]} {
            dict set leaf_insertion $partition $corner [list $count $mean]
        }
    }
    close $channel
    if {![dict exists $leaf_insertion $partition SS] || ![dict exists $leaf_insertion $partition FF]} {
        error "top_clock: no SS and FF rows of all_registers in $file"
    }
}

# Against the partition pins, the placement estimate reads the own
# registers this much later than sign-off's extraction of the routed wires
# does (between -2 and +10 ps with the own branch), and the own registers
# are placed by that estimate.
set own_estimate_excess 4.0

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A placed buffer of the trunk, which repair leaves alone; its nets are
# clock nets, which repair does not buffer
proc trunk_buffer {name master x y input output} {
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    return $inst
}

# A buffer put in front of a cell's input, beside the cell
proc buffer_ahead {inst master name} {
    set input [$inst findITerm A]
    set driver_net [$input getNet]
    set net [clock_net ${name}_net]
    unset_dont_touch [get_cells [$inst getName]]
    $input disconnect
    $input connect $net
    set_dont_touch [get_cells [$inst getName]]
    lassign [$inst getLocation] x y
    return [trunk_buffer $name $master $x $y $driver_net $net]
}

proc partition_arrivals {corner} {
    set arrivals {}
    dict for {name pin} [partition_clock_pins] {
        dict set arrivals $name [top_arrival $pin $corner clk_core]
    }
    return $arrivals
}

proc spread_of {arrivals} {
    return [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
}

# The branch whose pin the clock reaches first at SS gets one small buffer
# ahead of its leaf, while that brings the pins closer together.
proc balance_partition_pins {estimate tag} {
    global pad_master
    set block [ord::get_db_block]
    set step 14.0
    for {set round 0} {$round < 20} {incr round} {
        set arrivals [partition_arrivals SS]
        set spread [spread_of $arrivals]
        puts [format "top_clock: %s round %d, partition pins %s, spread %.1f ps" $tag $round \
            [join [lmap {name time} $arrivals {format "%s %.1f" $name $time}] ", "] $spread]
        set times [lsort -real [dict values $arrivals]]
        set padded [expr {max([lindex $times end], [lindex $times 0] + $step) - [lindex $times 1]}]
        if {$spread <= 5.0 || $padded >= $spread} {
            return $spread
        }
        set early [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
        buffer_ahead [$block findInst clk_${early}_leaf] $pad_master clk_${early}_pad_$tag$round
        {*}$estimate
        set step [expr {[top_arrival [get_pins $early/clk_core] SS clk_core] - [dict get $arrivals $early]}]
    }
    return [spread_of [partition_arrivals SS]]
}

# Mean arrival of every partition register at one corner, weighted by the
# partitions' register counts
proc partition_leaf_arrival {corner} {
    global leaf_insertion
    set weight 0
    set sum 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] || [$inst findITerm clk_core] eq "NULL"} continue
        if {![dict exists $leaf_insertion $master]} {
            error "top_clock: no tree report of $master"
        }
        lassign [dict get $leaf_insertion $master $corner] count mean
        set pin [top_arrival [get_pins [$inst getName]/clk_core] $corner clk_core]
        set sum [expr {$sum + $count * ($pin + $mean)}]
        incr weight $count
    }
    if {$weight == 0} {
        error "top_clock: no partition with a tree report"
    }
    return [expr {$sum / $weight}]
}

# Own registers less the partitions' registers, the mean of SS and FF. The
# partitions' clock is mostly wire and the own tree mostly cells, which
# scale apart from SS to FF (run R12: 41.9 ps late at SS, 43.9 ps at FF), so
# both corners count.
proc own_offset {} {
    set registers [own_register_pins clk_core]
    set sum 0.0
    foreach corner {SS FF} {
        lassign [top_spread $registers $corner clk_core] - - mean -
        set sum [expr {$sum + $mean - [partition_leaf_arrival $corner]}]
    }
    return [expr {$sum / 2.0}]
}

# Delay buffers between the hub and the own tree's root are added or taken
# out until the own clk_core registers lie within half a stage of the
# partitions' leaf arrival, as the routed wires will give it.
proc place_own_registers {estimate tag} {
    global delay_master own_estimate_excess
    set block [ord::get_db_block]
    set root [$block findInst clk_own_root]
    set step 14.0
    for {set round 0} {$round < 24} {incr round} {
        set offset [expr {[own_offset] - $own_estimate_excess}]
        puts [format "top_clock: %s round %d, own registers %+.1f ps from the partitions' registers" $tag $round $offset]
        set driver [[[[$root findITerm A] getNet] getFirstOutput] getInst]
        if {$offset < -$step / 2} {
            buffer_ahead $root $delay_master clk_own_delay_$tag$round
        } elseif {$offset > $step / 2 && [string match clk_own_delay_* [$driver getName]]} {
            set input [[$driver findITerm A] getNet]
            set output [[$driver findITerm Y] getNet]
            unset_dont_touch [get_cells [list [$root getName] [$driver getName]]]
            [$root findITerm A] disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $output
            [$root findITerm A] connect $input
            set_dont_touch [get_cells [$root getName]]
        } else {
            return $offset
        }
        {*}$estimate
    }
    return [expr {[own_offset] - $own_estimate_excess}]
}
