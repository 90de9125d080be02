# ---------------------------------------------------------------------------
# top_scan.tcl : top scan flops and chain concatenation
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_timing
foreach view $::env(ABSTRACT_VIEWS) {
    read_liberty $view
}
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# The reset synchronisers keep their asynchronous flops, which have no scan
# twin, and are bypassed from the ports in test mode.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> edge drive vt]} continue
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}.swap
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable

    # A flop of a stream slice stays in its slice's region.
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
puts "top_scan: $swapped flops swapped"

# ---------------------------------------------------------------------------
# First global placement
# ---------------------------------------------------------------------------
# Positions only, to order the chains; the placement stage places again.
global_placement -skip_io -density $place_density

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------
proc clock_root {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input {CLK A} {
                set pin [$driver findITerm $input]
                if {$pin ne "NULL"} {
                    set next [$pin getNet]
                    break
                }
            }
        }
        set net $next
    }
    return unknown
}

# A synchroniser's first stage takes its D from outside its own wrapper.
proc first_stage {inst} {
    if {![regexp {^(.*u_sync[^.]*)\.} [$inst getName] -> wrapper]} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$driver findITerm CLK] ne "NULL"} {
            return [expr {![string match $wrapper.* [$driver getName]]}]
        }
        set net [$input getNet]
    }
    return 1
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains {clk_core {} clk_reg {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "top_scan: [$inst getName] is clocked from $root"
    }
    lassign [centre $inst] x y
    dict lappend domains $root [list $x $y $inst]
}

# ---------------------------------------------------------------------------
# Order within a group of flops
# ---------------------------------------------------------------------------
# Columns of about 12 um, walked up and down in turn from east to west, so
# that a group ends at its west side.
proc serpentine {flops} {
    set column_width [dbu 12.0]
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 0] / $column_width}] $flop
    }
    set order {}
    set upward 1
    foreach key [lsort -integer -decreasing [dict keys $columns]] {
        set column [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] [dict get $columns $key]]
        lappend order {*}[lmap flop $column { lindex $flop 2 }]
        set upward [expr {!$upward}]
    }
    return $order
}

# Never end on a synchroniser's first stage, whose only load must be its second stage
proc safe_end {order} {
    for {set turn 0} {$turn < [llength $order] && [first_stage [lindex $order end]]} {incr turn} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    return $order
}

# ---------------------------------------------------------------------------
# Chains 0 to 15
# ---------------------------------------------------------------------------
# Top chain k runs from scan_in[k] into chain k of every partition west to
# east, then through a strip of the top's own flops from east to west, and
# ends on a top flop beside scan_out[k], which keeps that port register to
# pin. The partitions' scan inputs stay as the RTL has them.
set core_flops [lsort -integer -index 0 [dict get $domains clk_core]]

# Flop nearest a port that may end a chain, taken out of the pool
proc take_nearest {port} {
    upvar core_flops flops
    lassign [centre $port] px py
    set best -1
    set best_distance inf
    for {set index 0} {$index < [llength $flops]} {incr index} {
        lassign [lindex $flops $index] x y inst
        if {[first_stage $inst]} continue
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set inst [lindex $flops $best 2]
    set flops [lreplace $flops $best $best]
    return $inst
}

set feet {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend feet [take_nearest [$block findBTerm scan_out\[$chain\]]]
}

set count [llength $core_flops]
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    lappend tails [concat [serpentine [lrange $core_flops $first $last]] [lindex $feet $chain]]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName].qn]
        $iterm connect $net
    }
    return $net
}

# Drivers left with no load once a port is taken off their net
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Flops from a net to a port, each taking the one before on SI
proc stitch {net order port} {
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL"} {
        remove_dead_drivers $tied
    }
}

# Flop counts of the partitions' chains, from their scan stages in the same
# build folder as this stage
proc partition_chains {level} {
    set lengths {}
    set build [file dirname [file dirname $::env(OUT)]]
    set channel [open $build/$level/scan/chains.txt r]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] chain - length
        dict set lengths $chain $length
    }
    close $channel
    return $lengths
}
set partition_lengths {}
foreach {name orientation} $partition_row {
    set master [[[$block findInst $name] getMaster] getName]
    dict set partition_lengths $name [partition_chains $master]
}

set report [open $::env(OUT)/chains.txt w]
puts $report [join {chain clock top_flops partition_flops total first last} "\t"]
set east  [lindex $partition_row end-1]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tail [lindex $tails $chain]

    # Last partition, own strip, port. The partition's output net keeps no
    # port name, which would give the port two drivers in the netlist.
    set exit_net [[[$block findInst $east] findITerm scan_out\[$chain\]] getNet]
    set port_out [$block findBTerm scan_out\[$chain\]]
    $port_out disconnect
    $exit_net rename chain_exit_$chain
    foreach inst $tail {
        [$inst findITerm SI] connect $exit_net
        set exit_net [output_net $inst]
    }
    $port_out connect $exit_net

    set inside 0
    foreach {name orientation} $partition_row {
        incr inside [dict get $partition_lengths $name $chain]
    }
    set own [llength $tail]
    puts $report [join [list $chain clk_core $own $inside [expr {$own + $inside}] \
        [[lindex $tail 0] getName] [[lindex $tail end] getName]] "\t"]
}

# Chain 16, the clk_reg flops
set reg_order [safe_end [serpentine [dict get $domains clk_reg]]]
set port_in [$block findBTerm scan_in\[$scan_chains\]]
if {[$port_in getNet] eq "NULL"} {
    $port_in connect [odb::dbNet_create $block scan_in\[$scan_chains\]]
}
stitch [$port_in getNet] $reg_order [$block findBTerm scan_out\[$scan_chains\]]
puts $report [join [list $scan_chains clk_reg [llength $reg_order] 0 [llength $reg_order] \
    [[lindex $reg_order 0] getName] [[lindex $reg_order end] getName]] "\t"]
close $report
puts "top_scan: [expr {$scan_chains + 1}] chains, [llength [dict get $domains clk_core]] clk_core and [llength $reg_order] clk_reg flops"

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/scan.odb
write_def $::env(OUT)/scan.def
