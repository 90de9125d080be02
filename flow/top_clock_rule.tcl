# ---------------------------------------------------------------------------
# top_clock_rule.tcl : spacing rule of the top's clock nets
# ---------------------------------------------------------------------------

# Free tracks beside each clock wire on M4 to M7, by class of clock net. The
# tracks are kept empty in the base, so that no wire of a later ECO can come
# nearer than the base's neighbours did.
set clock_classes {
    trunk      {^clk_core$|^clk_trunk_\d+$}                                   1
    branch     {^clk_u_\w+$}                                                  1
    own_branch {^clk_own$|^clk_own_\d+$|^clk_own_pin$|^clk_own_delay_\w+_net$} 1
    own_tree   {^clknet_\w+_clk_own$}                                          1
    reg_tree   {^clk_reg$|^clknet_\w+_clk_reg$}                                1
}
set clock_rule_layers {M4 M5 M6 M7}

proc clock_class {name} {
    global clock_classes
    foreach {class pattern tracks} $clock_classes {
        if {[regexp $pattern $name]} {
            return [list $class $tracks]
        }
    }
    error "top_clock_rule: clock net $name is in no class"
}

# The rule of n free tracks spaces a wire (n + 1) pitches from the next one,
# edge to edge less its width. Other layers keep their least spacing.
proc clock_rule {tracks} {
    global clock_rule_layers
    set block [ord::get_db_block]
    set name CLOCK_FREE_$tracks
    if {[$block findNonDefaultRule $name] ne "NULL"} {
        return $name
    }
    set spacing {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set width [$layer getWidth]
        if {[$layer getName] in $clock_rule_layers} {
            set gap [expr {($tracks + 1) * [$layer getPitch] - $width}]
        } else {
            set gap [$layer getSpacing]
        }
        lappend spacing [$layer getName]:[$layer getName] [um $gap]
    }
    create_ndr -name $name -spacing $spacing
    return $name
}

proc assign_clock_rules {} {
    set counts {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lassign [clock_class [$net getName]] class tracks
        set rule [clock_rule $tracks]
        $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule $rule]
        dict incr counts "$class $rule"
    }
    puts "top_clock_rule: [join [lmap {key count} $counts {format "%d %s nets on %s" $count {*}$key}] {, }]"
}
