# ---------------------------------------------------------------------------
# picture.tcl : layout picture of a placed level
# ---------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(IN)

# Cells, macros and pins; the supply rails and straps would hide them
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)
exit
