# ---------------------------------------------------------------------------
# setup.tcl : libraries and level settings for every stage
# ---------------------------------------------------------------------------

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
set_thread_count $::env(THREADS)

source [file join [file dirname [info script]] $level.tcl]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeram7_64x256}

proc read_physical {} {
    global lef_dir sram_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master $sram_masters {
        read_lef $lef_dir/$master.lef
    }
}

# Slow corner only; LVT first, as in synthesis.
proc read_timing {} {
    global lib_dir sram_masters
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach master $sram_masters {
        read_liberty $lib_dir/$master.lib
    }

    # As in synthesis: no fractional drives, and no flop without a scan twin
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* DFFASRHQNx1_ASAP7*}
}

# Database of the stage before, with its timing views and constraints
proc read_checkpoint {file} {
    global platform
    read_timing
    read_db $file
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
