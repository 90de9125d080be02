# ---------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_checkpoint $::env(IN)

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Swap every flop for its scan twin
# ---------------------------------------------------------------------------
# SDFH and SDFL have the pins of DFFHQN and DFFLQN plus SE and SI. odb swaps
# only like masters, so each flop is made again under its own name.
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
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# ---------------------------------------------------------------------------
# First global placement
# ---------------------------------------------------------------------------
# Positions only, to order the chains; the placement stage places again.
global_placement -skip_io -density $place_density

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Port that a clock pin's net comes from, through buffers and clock gates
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
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return [expr {![string match $wrapper.* [$driver getName]]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [centre $inst] x y
    dict lappend domains $root [list $x $y $inst]
}
if {[dict size $domains] != 1} {
    error "scan: a partition has one clock, found [dict keys $domains]"
}

# Columns of equal length; each column runs up its west half and back down
# its east half, so that both ends of a chain lie at the south edge.
set flops [lsort -integer -index 0 [lindex [dict values $domains] 0]]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set column [lrange $flops $first $last]
    set middle [expr {[llength $column] / 2}]
    set up   [lsort -integer -index 1 [lrange $column 0 [expr {$middle - 1}]]]
    set down [lsort -integer -index 1 -decreasing [lrange $column $middle end]]
    set order [lmap flop [concat $up $down] { lindex $flop 2 }]

    # Never end on a synchroniser's first stage, whose only load must be its second stage
    for {set turn 0} {$turn < [llength $order] && [first_stage [lindex $order end]]} {incr turn} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    lappend chains $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# The RTL ties every scan output low; those drivers are cut away first.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName].qn]
        $iterm connect $net
    }
    return $net
}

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

set report [open $::env(OUT)/chains.txt w]
set chain 0
foreach order $chains {
    set scan_in  [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]

    set previous [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_drivers $tied

    set root [clock_root [[[lindex $order 0] findITerm CLK] getNet]]
    puts $report [join [list $chain $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]] "\t"]
    incr chain
}
close $report
puts "scan: $chain chains of [expr {$count / $scan_chains}] to [expr {($count + $scan_chains - 1) / $scan_chains}] flops"

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/scan.odb
write_def $::env(OUT)/scan.def
