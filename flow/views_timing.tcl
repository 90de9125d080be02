# ---------------------------------------------------------------------------
# views_timing.tcl : hand-off Liberty model of one corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)

# ---------------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------------
# One corner a session: with two loaded, the fast model takes the slow
# clock-to-output and hides hold misses above it.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAM views are typical only and serve every corner.
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}

# The top reads its partitions' hand-off models of the same corner.
foreach model $::env(PARTITION_MODELS) {
    read_liberty $model
}

read_db $::env(IN)
read_spef $::env(SPEF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port driving cell would be counted into every arc of the model (about
# 25 ps), so the model is written from a copy of the SDC without it.
set channel [open $::env(SDC) r]
set lines [split [read $channel] "\n"]
close $channel
set sdc $::env(WORK)/$level.$corner.sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $channel

# The database is routed, so the port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(LIB)

puts [format "views: %s %s model from %s" $level $corner [file tail $::env(IN)]]
