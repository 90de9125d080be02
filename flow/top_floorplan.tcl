# ---------------------------------------------------------------------------
# top_floorplan.tcl : top outline, partition row, pins and slices
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_physical
foreach lef $::env(ABSTRACT_LEFS) {
    read_lef $lef
}
read_timing
foreach view $::env(ABSTRACT_VIEWS) {
    read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set tap   [$db findMaster TAPCELL_ASAP7_75t_L]
set row_height [um [$tap getHeight]]
set site_width 0.054

# Largest value not above a limit that lies on a grid of pitch and offset
proc snap_down {value pitch offset} {
    return [expr {$offset + floor(($value - $offset) / $pitch + 1e-6) * $pitch}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Each partition is set on the pin tracks of its own layout, so that its pins
# stay on the top's tracks. Positions are rounded down, so no channel comes
# out wider than the channel width.
lassign $pin_track_x x_pitch x_offset
lassign $pin_track_y y_pitch y_offset
set row_y0 [snap_down $channel $y_pitch $y_offset]

set places {}
set row_height_max 0.0
set x_end 0.0
foreach {name orientation} $partition_row {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "top_floorplan: no partition $name"
    }
    set width  [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set row_height_max [expr {max($row_height_max, $height)}]

    # A mirrored partition's pins lie on the grid measured from its east edge.
    set x [expr {$x_end + $channel}]
    if {$orientation eq "MY"} {
        set x [expr {[snap_down [expr {$x + $width}] $x_pitch [expr {2 * $x_offset}]] - $width}]
    } else {
        set x [snap_down $x $x_pitch 0.0]
    }
    dict set places $name [list $x $row_y0 $orientation $width $height]
    set x_end [expr {$x + $width}]
}

set core_width  [expr {floor(($x_end + $channel - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
set rows        [expr {int(floor(($row_y0 + $row_height_max + $channel - 2 * $core_margin) / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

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

puts [format "top_floorplan: die %.3f x %.3f um, aspect ratio %.2f" \
    $die_width $die_height [expr {$die_width / $die_height}]]

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
set report [open $::env(OUT)/partitions.txt w]
puts $report [format "%-8s %-4s %9s %9s %9s %9s %9s" instance orient x y width height channel_w]
set previous_end 0.0
dict for {name place} $places {
    lassign $place x y orientation width height
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM

    # Standard cells stay off the partition and its halo
    create_blockage -region [list \
        [expr {$x - $partition_halo}] [expr {$y - $partition_halo}] \
        [expr {$x + $width + $partition_halo}] [expr {$y + $height + $partition_halo}]]

    puts $report [format "%-8s %-4s %9.3f %9.3f %9.3f %9.3f %9.3f" \
        $name $orientation $x $y $width $height [expr {$x - $previous_end}]]
    set previous_end [expr {$x + $width}]
}
puts $report [format "%-8s %-4s %9s %9s %9.3f %9.3f %9.3f" die - - - $die_width $die_height [expr {$die_width - $previous_end}]]

# Pin escape: a strip of the south channel under each partition's south
# pins is kept free of logic, so that the pins' wires can fan out along the
# channel before they meet the cells' own pins. The strip is soft, because
# the taps stand in it.
dict for {name place} $places {
    lassign $place x y
    set pins {}
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found && [um $pin_y] < $y + 0.5} {
            lappend pins [um $pin_x]
        }
    }
    if {[llength $pins] == 0} continue
    set pins [lsort -real $pins]
    create_blockage -soft -region [list [expr {[lindex $pins 0] - 1.0}] [expr {$y - $partition_halo - $pin_escape}] \
        [expr {[lindex $pins end] + 1.0}] [expr {$y - $partition_halo}]]
    puts $report [format "%-8s pin escape %.3f to %.3f um, %d pins" $name [lindex $pins 0] [lindex $pins end] [llength $pins]]
}
puts $report [format "channels: south %.3f, north %.3f um; aspect ratio %.2f" \
    $row_y0 [expr {$die_height - $row_y0 - $row_height_max}] [expr {$die_width / $die_height}]]
close $report

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $partition_halo \
    -halo_width_y   $partition_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_spans {}
foreach {patterns edge share offset span} $pin_plan {
    set length [expr {$edge in {left right} ? $die_height : $die_width}]
    set from [expr {$share * $length + $offset}]
    set to   [expr {min($from + $span, $length)}]
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
                lappend names [$bterm getName]
            }
        }
    }
    if {[llength $names] == 0} {
        error "top_floorplan: no port matches $patterns"
    }
    puts [format "top_floorplan: %d pins on %s %.3f-%.3f" [llength $names] $edge $from $to]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
    dict set pin_spans [lindex $patterns 0] [list $from $to]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# ---------------------------------------------------------------------------
# Stream slices
# ---------------------------------------------------------------------------
# Gates that synthesis left unnamed in the cones of a slice's registers: the
# logic into their D pins, up to a few levels, and the inverters behind them
proc slice_cone {registers levels} {
    set found {}
    set nets {}
    foreach inst $registers {
        set input  [$inst findITerm D]
        set output [$inst findITerm QN]
        if {$input eq "NULL" || $output eq "NULL"} continue
        lappend nets [$input getNet]
        if {[$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            set load [$iterm getInst]
            if {[string match _* [$load getName]] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
                dict set found $load 1
            }
        }
    }
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {![$iterm isOutputSignal] || ![string match _* [$driver getName]]} continue
                if {[$driver findITerm CLK] ne "NULL" || [dict exists $found $driver]} continue
                dict set found $driver 1
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# Each slice is held in a region of its channel, centred on its anchor. The
# prediction slice sits under the predictor's middle, so that the base pins
# and the pins of the later pin plan are equally far from it.
foreach {prefix side anchor density} $slice_plan {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 0} {
        error "top_floorplan: no cells of $prefix"
    }
    set members [concat $registers [slice_cone $registers $slice_levels]]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }

    if {$anchor eq "srs_pins"} {
        lassign [dict get $pin_spans srs_*] from to
        set centre [expr {($from + $to) / 2}]
    } else {
        lassign [dict get $places $anchor] x y orientation width height
        set centre [expr {$x + $width / 2}]
    }
    if {$side eq "south"} {
        set y0 $core_y0
        set y1 [expr {$row_y0 - $partition_halo}]
    } else {
        set y0 [expr {$row_y0 + $row_height_max + $partition_halo}]
        set y1 $core_y1
    }
    set y0 [expr {$core_y0 + ceil(($y0 - $core_y0) / $row_height - 1e-6) * $row_height}]
    set y1 [expr {$core_y0 + floor(($y1 - $core_y0) / $row_height + 1e-6) * $row_height}]
    set width [expr {$area / ($density * ($y1 - $y0))}]
    set x0 [expr {max($core_x0, $centre - $width / 2)}]
    set x1 [expr {min($core_x1, $centre + $width / 2)}]

    set region [odb::dbRegion_create $block $prefix]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $prefix]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "top_floorplan: %-12s %4d cells, %.1f um2, region %.3f %.3f %.3f %.3f" \
        $prefix [llength $members] $area $x0 $y0 $x1 $y1]
}

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
