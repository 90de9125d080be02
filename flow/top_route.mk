# ---------------------------------------------------------------------------
# top_route.mk : top routing, hand-off netlist and GDS
# ---------------------------------------------------------------------------

# Corners that the route repairs and times, each with its partition views
TOP_ROUTE_CORNERS := SS FF
TOP_ROUTE_VIEWS   := $(foreach box,$(BOXES_kfp_top),$(foreach corner,$(TOP_ROUTE_CORNERS),$(BUILD)/$(box)/abstract/$(box).$(corner).lib))
TOP_PARTITION_GDS := $(foreach box,$(BOXES_kfp_top),$(BUILD)/$(box)/final/$(box).gds)

# ---------------------------------------------------------------------------
# Route and hand-off
# ---------------------------------------------------------------------------
# The tool layer may name a file of its own settings for the repairs in
# TOP_ROUTE_HOOK; it is sourced before them and stamped with the stage.
$(eval $(call top_stage_rules,route,$(BUILD)/kfp_top/cts/cts.odb,route.odb,$(TOP_ROUTE_VIEWS) $(TOP_ROUTE_HOOK) flow/top_corners.tcl flow/corners.tcl tools/layout.mk))
$(eval $(call top_stage_rules,eco,$(BUILD)/kfp_top/route/route.odb,eco.odb,$(TOP_ROUTE_VIEWS) $(TOP_TREES) flow/top_corners.tcl flow/top_clock.tcl flow/corners.tcl))
$(eval $(call top_stage_rules,final,$(BUILD)/kfp_top/eco/eco.odb,final.odb))

$(BUILD)/kfp_top/route/route.odb: export ROUTE_HOOK = $(TOP_ROUTE_HOOK)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# Kit cells from the kit's GDS, each partition from its own routed GDS
$(BUILD)/kfp_top/final/gds.stamp: $(BUILD)/kfp_top/final/final.odb $(TOP_LEFS) $(TOP_PARTITION_GDS) FORCE
	@$(STAMP) $@ $(BUILD)/kfp_top/final/final.def $(TOP_LEFS) $(TOP_PARTITION_GDS) flow/top_stream.py

$(BUILD)/kfp_top/final/kfp_top.gds: $(BUILD)/kfp_top/final/gds.stamp
	$(STREAM) -rd design=kfp_top -rd def=$(BUILD)/kfp_top/final/final.def -rd lefs="$(TOP_LEFS)" \
	    -rd partitions="$(TOP_PARTITION_GDS)" -rd out=$@ -r flow/top_stream.py \
	    > $(BUILD)/kfp_top/final/stream.log 2>&1 || { tail -n 20 $(BUILD)/kfp_top/final/stream.log; exit 1; }

# ---------------------------------------------------------------------------
# Picture of the routed top
# ---------------------------------------------------------------------------
$(BUILD)/kfp_top/final/routed.stamp: $(BUILD)/kfp_top/final/final.odb $(TOP_LEFS) FORCE
	@$(STAMP) $@ $(BUILD)/kfp_top/final/final.def $(TOP_LEFS) flow/top_routed_picture.tcl

$(BUILD)/kfp_top/final/kfp_top_routed.png: $(BUILD)/kfp_top/final/routed.stamp
	LEVEL=kfp_top IN=$(BUILD)/kfp_top/final/final.def ABSTRACT_LEFS="$(TOP_LEFS)" OUT=$@ \
	    $(VIEWER) flow/top_routed_picture.tcl > $(BUILD)/kfp_top/final/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/kfp_top/final/picture.log; exit 1; }

doc/img/kfp_top_routed.png: $(BUILD)/kfp_top/final/kfp_top_routed.png
	mkdir -p doc/img
	cp $< $@

.PHONY: top-gds
top-gds: $(BUILD)/kfp_top/final/kfp_top.gds
top-final: $(BUILD)/kfp_top/final/kfp_top.gds doc/img/kfp_top_routed.png
final: top-final
