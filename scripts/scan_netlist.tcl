# ---------------------------------------------------------------------------
# scan_netlist.tcl : stitched netlist from a placed or clocked DEF
# ---------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# SRAM views give their pins as buses
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_lef $lef_dir/$macro.lef
    read_liberty $lib_dir/$macro.lib
}

# Partition abstracts, for the top
if {[info exists ::env(ABSTRACTS)]} {
    foreach lef $::env(ABSTRACTS) {
        read_lef $lef
    }
}

read_def $::env(IN)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUT)
