# ---------------------------------------------------------------------------
# synth.tcl : gatesyn script, one level to ASAP7 gates
# ---------------------------------------------------------------------------

lassign $argv top out_dir file_list sdc_file
set boxes [lrange $argv 4 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# LVT comes first so that it sets the units and wins every tie; SLVT is the
# fast twin that synthesis takes only on late paths.
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# SRAM views are typical only, and in ns and pF
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# ---------------------------------------------------------------------------
# Cells barred
# ---------------------------------------------------------------------------
# Small fractional drives crowd pin access on ASAP7.
set barred {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flop must have a scan twin (SDFH, SDFL), and no scan flop has Q.
lappend barred DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*

# Scan flops come from the layout.
lappend barred SDF*_ASAP7*

# The partitions reset synchronously. Only the top's reset synchronisers
# need the flop with an asynchronous clear, and they stay off the chains.
if {$top ne "kfp_top"} {
    lappend barred DFFASRHQNx1_ASAP7*
}
set_dont_use $barred

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
# Registers keep their names and polarity so that the netlist can be held
# register by register against the RTL, and the scan swap finds every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
set channel [open $file_list r]
set sources [split [string trim [read $channel]] "\n"]
close $channel

set options [list -top $top]
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options $sources

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_cell_usage > $out_dir/cell_usage.rpt
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Cell count and SLVT share
set cells 0
set fast 0
set flops 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cells
    if {[string match *_SL $master]} {
        incr fast
    }
    if {[string match DFF* $master]} {
        incr flops
    }
}
set channel [open $out_dir/cells.rpt w]
puts $channel [format "%-12s %s" level $top]
puts $channel [format "%-12s %d" cells $cells]
puts $channel [format "%-12s %d" flops $flops]
puts $channel [format "%-12s %d" slvt $fast]
puts $channel [format "%-12s %.1f" slvt_pct [expr {100.0 * $fast / max($cells, 1)}]]
close $channel
