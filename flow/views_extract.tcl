# ---------------------------------------------------------------------------
# views_extract.tcl : hand-off parasitics and LEF abstract
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

file mkdir [file dirname $::env(SPEF)]
read_db $::env(IN)

# ---------------------------------------------------------------------------
# Via resistance
# ---------------------------------------------------------------------------
# The kit's technology LEF gives the cuts no resistance, and extraction takes
# it from there, not from set_layer_rc. The cuts get the kit's own figures
# from setRC.tcl (kohm there, ohm in the database).
set channel [open $platform/setRC.tcl r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
}
close $channel

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Every routing layer is closed over the whole outline and only the pins are
# left open, as in the partitions' own abstracts.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

set die [[ord::get_db_block] getDieArea]
puts [format "views: %s from %s, outline %.3f x %.3f um" \
    $level [file tail $::env(IN)] [um [$die dx]] [um [$die dy]]]
