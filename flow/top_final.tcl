# ---------------------------------------------------------------------------
# top_final.tcl : routed top database, netlist and DEF
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(IN)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
# Taps and fillers have no function and stay out of the netlist. The
# partitions stay as instances of their abstracts.
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUT)/$level.v
write_db  $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
