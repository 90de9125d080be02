# ---------------------------------------------------------------------------
# top_pdn.tcl : top power grid on M8 and M9
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(IN)

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Channel rows and top straps
# ---------------------------------------------------------------------------
# The channel rows climb strap by strap to M8: M5 and M7 across the
# channels, M6 along them, each pair joined where they cross. The partitions
# cut these straps off. The M9 straps carry the block pins, and the bumps
# land on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe  -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe  -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe  -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe  -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays on V6 and V8 break the kit's cut spacing, so these
# connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# M7 straps over each partition cross its M6 supply pins and join the M8
# straps above. The channel straps stop a halo short of each partition, so
# that its M4 and M6 pins on the east and west edges can be reached.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {kfp_tile kfp_pred} -halo [lrepeat 4 $partition_halo]
add_pdn_stripe  -grid partitions -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

pdngen

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/pdn.odb
write_def $::env(OUT)/pdn.def
