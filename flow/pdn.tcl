# ---------------------------------------------------------------------------
# pdn.tcl : partition power grid up to M6
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_checkpoint $::env(IN)

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M5 and M6 straps share one pitch; the M6 straps carry the block pins that
# the top's grid lands on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M5 -width $m5_width -spacing [expr {$strap_pitch / 2 - $m5_width}] -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe  -grid core -layer M6 -width $m6_width -spacing [expr {$strap_pitch / 2 - $m6_width}] -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# The SRAM supplies are M4 bars across the whole macro; M5 straps at half the
# core pitch cross them and join the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid sram -layer M5 -width $m5_width -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db  $::env(OUT)/pdn.odb
write_def $::env(OUT)/pdn.def
