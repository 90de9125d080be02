# ---------------------------------------------------------------------------
# abstract.tcl : partition LEF abstract and timing view
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
file mkdir $::env(OUT)

# ---------------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------------
# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}

read_db $::env(IN)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port driving cell would be counted into every arc of the view (about
# 25 ps), so the view is written from a copy of the SDC without it.
set channel [open $::env(SDC) r]
set lines [split [read $channel] "\n"]
close $channel
set sdc $::env(OUT)/$level.$corner.sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $channel

# Before the clock tree the clock stays ideal, and after it the port budgets
# count from the tree's mean arrival. The tree is built once the clock port
# drives no register directly.
set direct 0
foreach iterm [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr direct
    }
}
set ::clock_tree_built [expr {$direct == 0}]
read_sdc $sdc
source $platform/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUT)/$level.$corner.lib

# The partition routes on M1 to M6, so the abstract closes those layers over
# the whole outline and leaves the pins open.
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

set die [[ord::get_db_block] getDieArea]
puts [format "abstract: %s %s from %s, outline %.3f x %.3f um, clock tree %s" \
    $level $corner [file tail $::env(IN)] [um [$die dx]] [um [$die dy]] \
    [expr {$::clock_tree_built ? "built" : "ideal"}]]
