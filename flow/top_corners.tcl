# ---------------------------------------------------------------------------
# top_corners.tcl : top corners with the partitions' timing views
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

# Each corner gets the partitions' views of that corner, which were written
# one corner a session.
proc read_top_corners {} {
    global corner_names
    read_corners
    foreach corner $corner_names {
        foreach view $::env(ABSTRACT_VIEWS) {
            set file [string map [list .SS.lib .$corner.lib] $view]
            if {![file exists $file]} {
                error "read_top_corners: no $corner view $file"
            }
            read_liberty -corner $corner $file
        }
    }
}

# Clock pins of the partitions, by instance
proc partition_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm clk_core] ne "NULL"} {
            dict set pins [$inst getName] [get_pins [$inst getName]/clk_core]
        }
    }
    return $pins
}

# Own registers of one clock, by instance
proc own_register_pins {clock} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_macro]} continue
        dict set registers [get_full_name $inst] $pin
    }
    return $registers
}

# Clock arrival at a pin of one clock, midway between early and late, in ps
proc top_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "top_arrival: no arrival of $clock at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Count, least, mean and most of the arrivals at a set of pins
proc top_spread {pins corner clock} {
    set times [lmap pin [dict values $pins] {top_arrival $pin $corner $clock}]
    if {[llength $times] == 0} {
        return {0 0 0 0}
    }
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Arrivals at the partitions' clock pins and at the own registers, by corner
proc report_top_insertion {file} {
    global corner_names
    set channel [open $file w]
    puts $channel [format "%-6s %-24s %8s %9s %9s %9s %9s" corner group count min_ps mean_ps max_ps skew_ps]
    foreach corner $corner_names {
        set groups [dict create partition_pins {clk_core partition_clock_pins} \
            clk_core_registers {clk_core {own_register_pins clk_core}} clk_reg_registers {clk_reg {own_register_pins clk_reg}}]
        dict for {group source} $groups {
            lassign $source clock command
            lassign [top_spread [{*}$command] $corner $clock] count low mean high
            puts $channel [format "%-6s %-24s %8d %9.1f %9.1f %9.1f %9.1f" $corner $group $count $low $mean $high [expr {$high - $low}]]
        }
        dict for {name pin} [partition_clock_pins] {
            puts $channel [format "%-6s %-24s %8d %9.1f" $corner $name/clk_core 1 [top_arrival $pin $corner clk_core]]
        }
    }
    close $channel
}
