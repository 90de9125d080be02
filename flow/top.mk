# ---------------------------------------------------------------------------
# top.mk : partition abstracts and top layout through placement
# ---------------------------------------------------------------------------

# Stage of the partitions' layout that the abstracts are written from
ABSTRACT_STAGE ?= final
ABSTRACT_CORNERS := SS TT FF

# ---------------------------------------------------------------------------
# Partition abstracts
# ---------------------------------------------------------------------------
# The LEF comes with the slow view; each corner's view is written in a session
# of its own.
define abstract_rules
ABSTRACT_IN_$(1) := $(BUILD)/$(1)/$(ABSTRACT_STAGE)/$(ABSTRACT_STAGE).odb
ABSTRACT_$(1)    := $(BUILD)/$(1)/abstract

$$(ABSTRACT_$(1))/inputs.stamp: $$(ABSTRACT_IN_$(1)) FORCE
	@$(STAMP) $$@ $$(ABSTRACT_IN_$(1)) flow/abstract.tcl flow/$(1).tcl constraints/$(1).func.sdc $(FLOW_COMMON)

$$(ABSTRACT_$(1))/$(1).lef $$(ABSTRACT_$(1))/$(1).SS.lib &: $$(ABSTRACT_$(1))/inputs.stamp
	LEVEL=$(1) CORNER=SS IN=$$(ABSTRACT_IN_$(1)) SDC=constraints/$(1).func.sdc OUT=$$(ABSTRACT_$(1)) \
	    LEF=$$(ABSTRACT_$(1))/$(1).lef \
	    $(ROUTER) -log $$(ABSTRACT_$(1))/SS.log flow/abstract.tcl > /dev/null \
	    || { tail -n 20 $$(ABSTRACT_$(1))/SS.log; exit 1; }

$$(ABSTRACT_$(1))/$(1).%.lib: $$(ABSTRACT_$(1))/inputs.stamp
	LEVEL=$(1) CORNER=$$* IN=$$(ABSTRACT_IN_$(1)) SDC=constraints/$(1).func.sdc OUT=$$(ABSTRACT_$(1)) \
	    $(ROUTER) -log $$(ABSTRACT_$(1))/$$*.log flow/abstract.tcl > /dev/null \
	    || { tail -n 20 $$(ABSTRACT_$(1))/$$*.log; exit 1; }

.PHONY: $(SHORT_$(1))-abstract
$(SHORT_$(1))-abstract: $$(ABSTRACT_$(1))/$(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$$(ABSTRACT_$(1))/$(1).$(corner).lib)
abstract: $(SHORT_$(1))-abstract
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

.PHONY: abstract

# ---------------------------------------------------------------------------
# Top layout through placement
# ---------------------------------------------------------------------------
TOP_LEFS  := $(foreach box,$(BOXES_kfp_top),$(BUILD)/$(box)/abstract/$(box).lef)
TOP_VIEWS := $(foreach box,$(BOXES_kfp_top),$(BUILD)/$(box)/abstract/$(box).SS.lib)
TOP_CORNER_VIEWS := $(foreach box,$(BOXES_kfp_top),$(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/$(box)/abstract/$(box).$(corner).lib))
TOP_CHAINS := $(foreach box,$(BOXES_kfp_top),$(BUILD)/$(box)/scan/chains.txt)
TOP_TREES  := $(foreach box,$(BOXES_kfp_top),$(BUILD)/$(box)/route/insertion.txt)
$(TOP_TREES): %/route/insertion.txt: %/route/route.odb
	@test -f $@

TOP_ENV    = LEVEL=kfp_top NETLIST=$(BUILD)/kfp_top/synth/kfp_top.v SDC=constraints/kfp_top.func.sdc \
             ABSTRACT_LEFS="$(TOP_LEFS)" ABSTRACT_VIEWS="$(TOP_VIEWS)" PARTITION_INSERTION="$(TOP_TREES)"

# top_stage_rules STAGE INPUT-FILE OUTPUT-FILE [MORE-INPUTS]
define top_stage_rules
$(BUILD)/kfp_top/$(1)/inputs.stamp: $(2) $(TOP_LEFS) $(TOP_VIEWS) $(4) FORCE
	@$(STAMP) $$@ $(2) $(TOP_LEFS) $(TOP_VIEWS) flow/top_$(1).tcl flow/kfp_top.tcl constraints/kfp_top.func.sdc $(FLOW_COMMON) $(4)

$(BUILD)/kfp_top/$(1)/$(3): $(BUILD)/kfp_top/$(1)/inputs.stamp
	$(TOP_ENV) IN=$(2) OUT=$(BUILD)/kfp_top/$(1) TREE_OPTIONS="$(TREE_OPTIONS)" \
	    $(ROUTER) -log $(BUILD)/kfp_top/$(1)/$(1).log flow/top_$(1).tcl > /dev/null \
	    || { tail -n 20 $(BUILD)/kfp_top/$(1)/$(1).log; exit 1; }

.PHONY: top-$(1)
top-$(1): $(BUILD)/kfp_top/$(1)/$(3)
endef
$(eval $(call top_stage_rules,floorplan,$(BUILD)/kfp_top/synth/kfp_top.v,floorplan.odb))
$(eval $(call top_stage_rules,pdn,$(BUILD)/kfp_top/floorplan/floorplan.odb,pdn.odb))
$(eval $(call top_stage_rules,scan,$(BUILD)/kfp_top/pdn/pdn.odb,scan.odb,$(TOP_CHAINS)))
$(eval $(call top_stage_rules,place,$(BUILD)/kfp_top/scan/scan.odb,place.odb))
$(eval $(call top_stage_rules,global_route,$(BUILD)/kfp_top/place/place.odb,channels.txt))
$(eval $(call top_stage_rules,cts,$(BUILD)/kfp_top/place/place.odb,cts.odb,$(TOP_CORNER_VIEWS) $(TOP_TREES) flow/top_corners.tcl flow/top_clock.tcl flow/corners.tcl tools/layout.mk))

# Picture of the placed top, with the abstracts for the partitions
$(BUILD)/kfp_top/place/kfp_top_placed.png: $(BUILD)/kfp_top/place/place.odb flow/top_picture.tcl
	LEVEL=kfp_top IN=$(BUILD)/kfp_top/place/place.def ABSTRACT_LEFS="$(TOP_LEFS)" OUT=$@ \
	    $(VIEWER) flow/top_picture.tcl > $(BUILD)/kfp_top/place/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/kfp_top/place/picture.log; exit 1; }

doc/img/kfp_top_placed.png: $(BUILD)/kfp_top/place/kfp_top_placed.png
	mkdir -p doc/img
	cp $< $@

place: top-place doc/img/kfp_top_placed.png

include flow/top_route.mk
