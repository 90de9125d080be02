# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and taps of a partition
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set tap   [$db findMaster TAPCELL_ASAP7_75t_L]
set row_height [um [$tap getHeight]]
set site_width 0.054

# ---------------------------------------------------------------------------
# Area to place
# ---------------------------------------------------------------------------
# Every flop is counted as the scan flop that replaces it after this stage.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(S?L)$} [$master getName] -> edge drive vt]} {
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Placement puts a buffer on every port.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set ports [llength [$block getBTerms]]
set cell_area [expr {$cell_area + $ports * [um [$port_buffer getWidth]] * [um [$port_buffer getHeight]]}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The height is the row between the top's channels; the width follows from
# the utilisation, taps included (one a tap distance in every row, two ends).
# A level whose outline was fixed at RTL freeze gives its die width instead.
set tap_area    [expr {$site_width * $row_height}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows        [expr {int(floor($core_height / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
if {[info exists frozen_die_width]} {
    set core_width [expr {round(($frozen_die_width - 2 * $core_margin) / $site_width) * $site_width}]
} else {
    set core_width [expr {($cell_area + $macro_area + 2 * $rows * $tap_area) \
                         / ($utilisation * $core_height - $rows * $tap_area / $tap_distance)}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Side of a macro's own outline that holds its signal pins, in R0
proc pin_side {master} {
    set width  [$master getWidth]
    set height [$master getHeight]
    set count {west 0 east 0 south 0 north 0}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box xMin] == 0}       { dict incr count west }
                if {[$box xMax] == $width}  { dict incr count east }
                if {[$box yMin] == 0}       { dict incr count south }
                if {[$box yMax] == $height} { dict incr count north }
            }
        }
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$pattern*" [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro matches $pattern"
}

set pin_strips {}
foreach {pattern edge end facing} $macro_plan {
    set inst   [find_macro $pattern]
    set master [$inst getMaster]
    set width  [um [$master getWidth]]
    set height [um [$master getHeight]]

    # Mirror about the vertical axis when the pins must face the other way
    set own [pin_side $master]
    set orientation [expr {$own eq $facing ? "R0" : "MY"}]

    set x [expr {($core_x0 + $core_x1 - $width) / 2}]
    set y [expr {($core_y0 + $core_y1 - $height) / 2}]
    foreach side [list $edge $end] {
        switch $side {
            west  { set x $core_x0 }
            east  { set x [expr {$core_x1 - $width}] }
            south { set y $core_y0 }
            north { set y [expr {$core_y1 - $height}] }
        }
    }
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM

    # Room for the hold buffers of every input, spread along the pin edge
    set inputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set buffer [$db findMaster $hold_buffer]
    set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
    set strip [expr {$hold_buffers * $inputs * $buffer_area / ($halo_density * $height)}]
    set strip [expr {max($strip, $pin_halo_least)}]
    set strip [expr {ceil($strip / $site_width) * $site_width}]

    set box [$inst getBBox]
    set mx0 [um [$box xMin]]
    set my0 [um [$box yMin]]
    set mx1 [um [$box xMax]]
    set my1 [um [$box yMax]]
    if {$facing eq "east"} {
        set region [list [expr {$mx1 + $macro_halo}] $my0 [expr {min($mx1 + $macro_halo + $strip, $core_x1)}] $my1]
    } else {
        set region [list [expr {max($mx0 - $macro_halo - $strip, $core_x0)}] $my0 [expr {$mx0 - $macro_halo}] $my1]
    }
    create_blockage -region $region -soft
    lappend pin_strips [list [$inst getName] $facing $inputs $strip]
    puts [format "floorplan: %-28s %-3s at %8.3f %8.3f, %d inputs, pin strip %.3f um" \
        [$inst getName] $orientation $mx0 $my0 $inputs $strip]
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
# The hard halo cuts the rows round every macro; the soft strips on the pin
# sides keep global placement out but let legalisation put buffers there.
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Stretches of an edge that macros flush against it leave free, in um along it
proc free_stretches {edge from to} {
    global core_x0 core_y0 core_x1 core_y1 macro_halo row_height
    set blocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [um [$box xMin]]
        set y0 [um [$box yMin]]
        set x1 [um [$box xMax]]
        set y1 [um [$box yMax]]
        switch $edge {
            left   { if {$x0 < $core_x0 + $row_height} { lappend blocked [list [expr {$y0 - $macro_halo}] [expr {$y1 + $macro_halo}]] } }
            right  { if {$x1 > $core_x1 - $row_height} { lappend blocked [list [expr {$y0 - $macro_halo}] [expr {$y1 + $macro_halo}]] } }
            bottom { if {$y0 < $core_y0 + $row_height} { lappend blocked [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]] } }
            top    { if {$y1 > $core_y1 - $row_height} { lappend blocked [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]] } }
        }
    }
    set free [list [list $from $to]]
    foreach cut $blocked {
        lassign $cut c0 c1
        set next {}
        foreach stretch $free {
            lassign $stretch s0 s1
            if {$c1 <= $s0 || $c0 >= $s1} {
                lappend next $stretch
                continue
            }
            if {$c0 > $s0} { lappend next [list $s0 $c0] }
            if {$c1 < $s1} { lappend next [list $c1 $s1] }
        }
        set free $next
    }
    return $free
}

# Each port group takes its share of the longest free stretch of its edge.
set die_box [$block getDieArea]
set die_x1  [um [$die_box xMax]]
set die_y1  [um [$die_box yMax]]
foreach {patterns edge share_from share_to} $pin_plan {
    set length [expr {$edge in {left right} ? $die_y1 : $die_x1}]
    set best {0 0}
    foreach stretch [free_stretches $edge 0 $length] {
        if {[lindex $stretch 1] - [lindex $stretch 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $stretch
        }
    }
    lassign $best free_from free_to
    set from [format %.3f [expr {$free_from + $share_from * ($free_to - $free_from)}]]
    set to   [format %.3f [expr {$free_from + $share_to * ($free_to - $free_from)}]]

    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    puts "floorplan: [llength $names] pins on $edge $from-$to"
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
set channel [open $::env(OUT)/macros.txt w]
foreach strip $pin_strips {
    puts $channel [join $strip "\t"]
}
close $channel

write_db  $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
