# ---------------------------------------------------------------------------
# views_sdc.tcl : hand-off constraints of one mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_timing
foreach model $::env(PARTITION_MODELS) {
    read_liberty $model
}
read_db $::env(IN)
read_spef $::env(SPEF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The project's SDC finds the port budgets' reference register by a helper
# of the sign-off command. Written out after the tree, each budget names that
# register's clock pin, so the copy stands alone.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(OUT_SDC)

puts [format "views: %s constraints from %s, %d clocks" \
    $level [file tail $::env(SDC)] [llength [all_clocks]]]
