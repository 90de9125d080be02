# ---------------------------------------------------------------------------
# top_routed_picture.tcl : layout picture of the routed top
# ---------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(ABSTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(IN)

# Signal wiring over the channels and the partitions' outlines; the supply
# straps and the fill would hide it.
save_image -width 2400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Blockages false} \
    $::env(OUT)
exit
