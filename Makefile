# ---------------------------------------------------------------------------
# Makefile : synthesis and layout of every level
# ---------------------------------------------------------------------------

BUILD := build
STAMP := scripts/content_stamp.sh
STREAM := klayout -zz

include tools/tools.mk
include tools/layout.mk
include tools/top_layout.mk

.PHONY: all synth floorplan place final FORCE
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
PARTITIONS := kfp_tile kfp_pred
LEVELS     := $(PARTITIONS) kfp_top

SHORT_kfp_tile := tile
SHORT_kfp_pred := pred
SHORT_kfp_top  := top

BOXES_kfp_tile :=
BOXES_kfp_pred :=
BOXES_kfp_top  := kfp_tile kfp_pred

RTL_kfp_tile := $(shell python3 scripts/rtl_files.py kfp_tile)
RTL_kfp_pred := $(shell python3 scripts/rtl_files.py kfp_pred)
RTL_kfp_top  := $(shell python3 scripts/rtl_files.py kfp_top $(addprefix --box ,$(BOXES_kfp_top)))

FLOW_COMMON := flow/setup.tcl scripts/content_stamp.sh

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
define synth_rules
$(BUILD)/$(1)/synth/inputs.stamp: FORCE
	@$(STAMP) $$@ $(RTL_$(1)) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk scripts/rtl_files.py

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.stamp
	printf '%s\n' $(RTL_$(1)) > $(BUILD)/$(1)/synth/rtl.list
	$(SYNTH) $(1) $(BUILD)/$(1)/synth $(BUILD)/$(1)/synth/rtl.list constraints/$(1).func.sdc $(BOXES_$(1)) \
	    > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/cells.rpt

.PHONY: $(SHORT_$(1))-synth
$(SHORT_$(1))-synth: $(BUILD)/$(1)/synth/$(1).v
synth: $(SHORT_$(1))-synth
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ---------------------------------------------------------------------------
# Partition layout
# ---------------------------------------------------------------------------
# stage_rules LEVEL STAGE INPUT-FILE OUTPUT-FILE [MORE-INPUTS]
define stage_rules
$(BUILD)/$(1)/$(2)/inputs.stamp: $(3) FORCE
	@$(STAMP) $$@ $(3) flow/$(2).tcl flow/$(1).tcl constraints/$(1).func.sdc $(FLOW_COMMON) $(5)

$(BUILD)/$(1)/$(2)/$(4): $(BUILD)/$(1)/$(2)/inputs.stamp
	LEVEL=$(1) IN=$(3) NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=constraints/$(1).func.sdc OUT=$(BUILD)/$(1)/$(2) \
	    TREE_OPTIONS="$(TREE_OPTIONS)" $(ROUTER) -log $(BUILD)/$(1)/$(2)/$(2).log flow/$(2).tcl > /dev/null \
	    || { tail -n 20 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }

.PHONY: $(SHORT_$(1))-$(2)
$(SHORT_$(1))-$(2): $(BUILD)/$(1)/$(2)/$(4)
endef

define partition_rules
$(call stage_rules,$(1),floorplan,$(BUILD)/$(1)/synth/$(1).v,floorplan.odb)
$(call stage_rules,$(1),pdn,$(BUILD)/$(1)/floorplan/floorplan.odb,pdn.odb)
$(call stage_rules,$(1),scan,$(BUILD)/$(1)/pdn/pdn.odb,scan.odb)
$(call stage_rules,$(1),place,$(BUILD)/$(1)/scan/scan.odb,place.odb)
$(call stage_rules,$(1),cts,$(BUILD)/$(1)/place/place.odb,cts.odb,flow/corners.tcl tools/layout.mk)
$(call stage_rules,$(1),route,$(BUILD)/$(1)/cts/cts.odb,route.odb,flow/corners.tcl)
$(call stage_rules,$(1),final,$(BUILD)/$(1)/route/route.odb,final.odb)

# GDS of the routed partition, cells as instances
$(BUILD)/$(1)/final/gds.stamp: $(BUILD)/$(1)/final/final.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/final/final.def flow/stream.py

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/gds.stamp
	$(STREAM) -rd design=$(1) -rd def=$(BUILD)/$(1)/final/final.def -rd out=$$@ -r flow/stream.py \
	    > $(BUILD)/$(1)/final/stream.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/final/stream.log; exit 1; }

# picture of the routed partition
$(BUILD)/$(1)/final/routed.stamp: $(BUILD)/$(1)/final/final.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/final/final.def flow/picture.tcl

$(BUILD)/$(1)/final/$(1)_routed.png: $(BUILD)/$(1)/final/routed.stamp
	LEVEL=$(1) IN=$(BUILD)/$(1)/final/final.def OUT=$$@ $(VIEWER) flow/picture.tcl \
	    > $(BUILD)/$(1)/final/picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/final/picture.log; exit 1; }

doc/img/$(1)_routed.png: $(BUILD)/$(1)/final/$(1)_routed.png
	mkdir -p doc/img
	cp $$< $$@

.PHONY: $(SHORT_$(1))-gds
$(SHORT_$(1))-gds: $(BUILD)/$(1)/final/$(1).gds
$(SHORT_$(1))-final: $(BUILD)/$(1)/final/$(1).gds doc/img/$(1)_routed.png

# picture of the placed partition
$(BUILD)/$(1)/place/picture.stamp: $(BUILD)/$(1)/place/place.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/place/place.def flow/picture.tcl

$(BUILD)/$(1)/place/$(1)_placed.png: $(BUILD)/$(1)/place/picture.stamp
	LEVEL=$(1) IN=$(BUILD)/$(1)/place/place.def OUT=$$@ $(VIEWER) flow/picture.tcl \
	    > $(BUILD)/$(1)/place/picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/place/picture.log; exit 1; }

doc/img/$(1)_placed.png: $(BUILD)/$(1)/place/$(1)_placed.png
	mkdir -p doc/img
	cp $$< $$@

# floorplan and scan targets of the placed partition
.PHONY: $(SHORT_$(1))-check
$(SHORT_$(1))-check: $(BUILD)/$(1)/place/place.odb scripts/check_floorplan.tcl
	LEVEL=$(1) IN=$(BUILD)/$(1)/place/place.def \
	    $(OPENROAD) scripts/check_floorplan.tcl

floorplan: $(SHORT_$(1))-floorplan
place: $(SHORT_$(1))-place doc/img/$(1)_placed.png
final: $(SHORT_$(1))-final
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# ---------------------------------------------------------------------------
# Constraint checks on the synthesized netlists
# ---------------------------------------------------------------------------
.PHONY: sdc-check tile-equiv

NETLISTS_kfp_tile := $(BUILD)/kfp_tile/synth/kfp_tile.v
NETLISTS_kfp_pred := $(BUILD)/kfp_pred/synth/kfp_pred.v
NETLISTS_kfp_top  := $(BUILD)/kfp_top/synth/kfp_top.v $(NETLISTS_kfp_tile) $(NETLISTS_kfp_pred)

define sdc_rules
$(BUILD)/$(1)/synth/$(2).sdc-stamp: $(NETLISTS_$(1)) FORCE
	@$(STAMP) $$@ $(NETLISTS_$(1)) constraints/$(1).$(2).sdc flow/check_sdc.tcl

$(BUILD)/$(1)/synth/$(2).sdc-check: $(BUILD)/$(1)/synth/$(2).sdc-stamp
	LEVEL=$(1) NETLIST="$(NETLISTS_$(1))" SDC=constraints/$(1).$(2).sdc \
	    $(OPENROAD) -log $(BUILD)/$(1)/synth/$(2).sdc-log flow/check_sdc.tcl > /dev/null \
	    || { tail -n 30 $(BUILD)/$(1)/synth/$(2).sdc-log; exit 1; }
	! sed -n '/^check_sdc: reading/,$$$$p' $(BUILD)/$(1)/synth/$(2).sdc-log | grep -E 'WARNING|ERROR'
	cp $(BUILD)/$(1)/synth/$(2).sdc-log $$@

sdc-check: $(BUILD)/$(1)/synth/$(2).sdc-check
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(eval $(call sdc_rules,$(level),$(mode)))))

tile-equiv: $(BUILD)/kfp_tile/equiv/verdict.txt

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------
include flow/top.mk
include flow/eco.mk
include flow/views.mk

# ---------------------------------------------------------------------------
# Model accuracy from full priors (outside CI)
# ---------------------------------------------------------------------------
# Seed 3 misses the state and prediction tolerances, a known limitation, so
# this target fails until the state range is fixed. Every seed runs before
# the verdict.
ACCURACY_SEEDS := 1 2 3

.PHONY: accuracy
accuracy:
	@failed=; \
	for seed in $(ACCURACY_SEEDS); do \
	    python3 model/check_model.py --priors full --seed $$seed || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "accuracy: FAIL at seed$$failed"; exit 1; fi; \
	echo "accuracy: pass at seeds $(ACCURACY_SEEDS)"

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
.PHONY: ci
ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------------------
# Every level to GDS, sign-off and the project's checks (outside CI)
# ---------------------------------------------------------------------------
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
