# ---------------------------------------------------------------------------
# corners.tcl : slow and fast corners for repair after the tree
# ---------------------------------------------------------------------------

set corner_names {SS FF}

# Both corners in one session, so that hold at FF is repaired with setup at
# SS. The SRAM views are typical only and serve both.
proc read_corners {} {
    global lib_dir sram_masters corner_names
    define_corners {*}$corner_names
    foreach corner $corner_names {
        foreach vt {LVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach master $sram_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* DFFASRHQNx1_ASAP7*}
}

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of the registers, by instance; the SRAMs are no sinks of the tree
proc register_pins {} {
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $inst ref_name]]} continue
        dict set registers [get_full_name $inst] $pin
    }
    return $registers
}

# Registers on paths from or to a data port
proc port_register_pins {} {
    set registers [register_pins]
    set inputs  [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk_core|scan_en|test_mode|scan_in.*)$}]
    set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out.*$}]
    set found {}
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    return $found
}

# Clock arrivals at a set of register pins: count, least, mean, most
proc arrival_spread {registers corner} {
    set times {}
    dict for {name pin} $registers {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        return {0 0 0 0}
    }
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Insertion of the port registers and of every register, by corner
proc report_insertion {file} {
    global corner_names
    set groups [dict create port_registers [port_register_pins] all_registers [register_pins]]
    set channel [open $file w]
    puts $channel [format "%-6s %-16s %8s %9s %9s %9s %9s" corner group count min_ps mean_ps max_ps skew_ps]
    foreach corner $corner_names {
        dict for {group registers} $groups {
            lassign [arrival_spread $registers $corner] count low mean high
            puts $channel [format "%-6s %-16s %8d %9.1f %9.1f %9.1f %9.1f" $corner $group $count $low $mean $high [expr {$high - $low}]]
        }
    }
    close $channel
}
