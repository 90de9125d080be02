# ---------------------------------------------------------------------------
# check_sdc.tcl : constraints of one mode on the synthesized netlist
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_lef $lef_dir/$macro.lef
}

foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# The top links its partitions' netlists too, so that the constraints see every register.
foreach netlist $::env(NETLIST) {
    read_verilog $netlist
}
link_design $::env(LEVEL)

# Every warning from here on is a fault of the constraints; make looks for them.
puts "check_sdc: reading $::env(SDC)"
read_sdc $::env(SDC)

sta::with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift mode the registers behind it read as unconstrained. Sign-off times
# them; they are listed here and left out of the verdict, and nothing else is.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set held_open [expr {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] eq "1"}]
set kept {}
set gated 0
set endpoints 0
foreach line [split $findings "\n"] {
    if {![regexp {^  (\S+)/(\w+)$} $line -> name pin]} {
        lappend kept $line
        continue
    }
    incr endpoints
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
    set behind_open_gate 0
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        set net [[$inst findITerm CLK] getNet]
        if {![info exists open_gate($net)]} {
            set open_gate($net) 0
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]
                    && [[$driver findITerm SE] getNet] eq $scan_enable && $held_open} {
                    set open_gate($net) 1
                }
            }
        }
        set behind_open_gate $open_gate($net)
    }
    if {$behind_open_gate} {
        incr gated
    } else {
        lappend kept $line
    }
}
set findings [join [lsearch -all -inline -not -regexp $kept {^(Warning: There are \d+ unconstrained endpoints\.|\s*)$}] "\n"]
puts "check_sdc: $gated of $endpoints unconstrained endpoints sit behind a clock gate held open by scan_en"
if {$endpoints > $gated} {
    set findings "[expr {$endpoints - $gated}] unconstrained endpoints\n$findings"
}

puts "check_sdc: check_setup"
puts $findings
if {[string trim $findings] ne ""} {
    puts "check_sdc: FAIL"
    exit 1
}
puts "check_sdc: clean"
