# ---------------------------------------------------------------------------
# top_picture.tcl : layout picture of the placed top
# ---------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(ABSTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(IN)

# The top's cells are too small to see over the whole row, so the channels
# are shown by their placement density in bins of 2 um.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
save_image -width 2400 {*}$hidden -display_option {{Heat Maps/Placement Density} true} $::env(OUT)
exit
