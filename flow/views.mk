# ---------------------------------------------------------------------------
# views.mk : hand-off views of every revision
# ---------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift

# The ECO revision joins once its rules are in the tree. REVISIONS=base
# leaves it out, and REVISIONS="base eco" asks for it by name.
REVISIONS ?= base $(if $(wildcard flow/eco.mk),eco)

# ---------------------------------------------------------------------------
# Sources of each revision
# ---------------------------------------------------------------------------
VIEW_LEVELS_base := $(LEVELS)

define base_sources
VIEW_DB_base_$(1)        := $(BUILD)/$(1)/final/final.odb
VIEW_NETLIST_base_$(1)   := $(BUILD)/$(1)/final/$(1).v
VIEW_GDS_base_$(1)       := $(BUILD)/$(1)/final/$(1).gds
VIEW_SDC_base_$(1)_func  := constraints/$(1).func.sdc
VIEW_SDC_base_$(1)_shift := constraints/$(1).shift.sdc
endef
$(foreach level,$(LEVELS),$(eval $(call base_sources,$(level))))

# The ECO changes the top alone, so its partitions are those of the base.
# Shift keeps the base's constraints unless the ECO has its own.
ECO_BUILD ?= $(BUILD)/kfp_top_eco
ECO_FINAL := $(ECO_BUILD)/final

VIEW_LEVELS_eco            := kfp_top
VIEW_DB_eco_kfp_top        := $(ECO_FINAL)/final.odb
VIEW_NETLIST_eco_kfp_top   := $(ECO_FINAL)/kfp_top.v
VIEW_GDS_eco_kfp_top       := $(ECO_FINAL)/kfp_top.gds
VIEW_SDC_eco_kfp_top_func  := constraints/kfp_top_eco.func.sdc
VIEW_SDC_eco_kfp_top_shift := $(firstword $(wildcard constraints/kfp_top_eco.shift.sdc) constraints/kfp_top.shift.sdc)

# The top is timed with its partitions' hand-off models of the same corner.
$(foreach corner,$(VIEW_CORNERS),$(eval VIEW_MODELS_kfp_top_$(corner) := \
    $(foreach box,$(BOXES_kfp_top),$(VIEWS)/base/$(box).$(corner).lib)))

# ---------------------------------------------------------------------------
# Views of one level
# ---------------------------------------------------------------------------
# view_rules REVISION LEVEL
define view_rules
VIEW_FILES_$(1) += $(addprefix $(VIEWS)/$(1)/$(2),.gds .lef .v \
    $(foreach corner,$(VIEW_CORNERS),.$(corner).lib .$(corner).spef) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

$(VIEWS)/$(1)/work/$(2).stamp: $(VIEW_DB_$(1)_$(2)) $(VIEW_MODELS_$(2)_SS) $(VIEW_MODELS_$(2)_TT) $(VIEW_MODELS_$(2)_FF) FORCE
	@$(STAMP) $$@ $(VIEW_DB_$(1)_$(2)) $(VIEW_SDC_$(1)_$(2)_func) $(VIEW_SDC_$(1)_$(2)_shift) \
	    $(VIEW_MODELS_$(2)_SS) $(VIEW_MODELS_$(2)_TT) $(VIEW_MODELS_$(2)_FF) \
	    flow/views_extract.tcl flow/views_timing.tcl flow/views_sdc.tcl flow/$(2).tcl $(FLOW_COMMON)

# parasitics and abstract
$(VIEWS)/$(1)/$(2).SS.spef $(VIEWS)/$(1)/$(2).lef &: $(VIEWS)/$(1)/work/$(2).stamp
	LEVEL=$(2) IN=$(VIEW_DB_$(1)_$(2)) SPEF=$(VIEWS)/$(1)/$(2).SS.spef LEF=$(VIEWS)/$(1)/$(2).lef \
	    $(ROUTER) -log $(VIEWS)/$(1)/work/$(2).extract.log flow/views_extract.tcl > /dev/null \
	    || { tail -n 20 $(VIEWS)/$(1)/work/$(2).extract.log; exit 1; }

$(VIEWS)/$(1)/$(2).TT.spef $(VIEWS)/$(1)/$(2).FF.spef: $(VIEWS)/$(1)/$(2).SS.spef
	cp $$< $$@

# timing model, one corner a session
$(foreach corner,$(VIEW_CORNERS),$(call view_corner_rules,$(1),$(2),$(corner)))

# constraints of each mode
$(foreach mode,$(VIEW_MODES),$(call view_mode_rules,$(1),$(2),$(mode)))

# netlist and GDS as the layout wrote them
$(VIEWS)/$(1)/$(2).v: $(VIEWS)/$(1)/work/$(2).stamp
	cp $(VIEW_NETLIST_$(1)_$(2)) $$@

$(VIEWS)/$(1)/$(2).gds: $(VIEW_GDS_$(1)_$(2))
	mkdir -p $(VIEWS)/$(1)
	cp $$< $$@
endef

# view_corner_rules REVISION LEVEL CORNER
define view_corner_rules
$(VIEWS)/$(1)/$(2).$(3).lib: $(VIEWS)/$(1)/$(2).SS.spef
	LEVEL=$(2) CORNER=$(3) IN=$(VIEW_DB_$(1)_$(2)) SPEF=$$< SDC=$(VIEW_SDC_$(1)_$(2)_func) \
	    PARTITION_MODELS="$(VIEW_MODELS_$(2)_$(3))" LIB=$$@ WORK=$(VIEWS)/$(1)/work \
	    $(ROUTER) -log $(VIEWS)/$(1)/work/$(2).$(3).log flow/views_timing.tcl > /dev/null \
	    || { tail -n 20 $(VIEWS)/$(1)/work/$(2).$(3).log; exit 1; }

endef

# view_mode_rules REVISION LEVEL MODE
define view_mode_rules
$(VIEWS)/$(1)/$(2).$(3).sdc: $(VIEWS)/$(1)/$(2).SS.spef
	LEVEL=$(2) IN=$(VIEW_DB_$(1)_$(2)) SPEF=$$< SDC=$(VIEW_SDC_$(1)_$(2)_$(3)) \
	    PARTITION_MODELS="$(VIEW_MODELS_$(2)_SS)" OUT_SDC=$$@ \
	    $(ROUTER) -log $(VIEWS)/$(1)/work/$(2).$(3).sdc.log flow/views_sdc.tcl > /dev/null \
	    || { tail -n 20 $(VIEWS)/$(1)/work/$(2).$(3).sdc.log; exit 1; }

endef

# The base's rules always stand, because the ECO's top reads its partitions.
$(foreach revision,$(sort base $(REVISIONS)),$(foreach level,$(VIEW_LEVELS_$(revision)),$(eval $(call view_rules,$(revision),$(level)))))

# ---------------------------------------------------------------------------
# Every revision, then the check of each
# ---------------------------------------------------------------------------
# view_check REVISION
define view_check
.PHONY: views-check-$(1)
views-check-$(1): $$(VIEW_FILES_$(1))
	$(STREAM) -rd folder=$(VIEWS)/$(1) -rd cells="$(VIEW_LEVELS_$(1))" -rd corners="$(VIEW_CORNERS)" \
	    -rd modes="$(VIEW_MODES)" -r scripts/check_views.py > $(VIEWS)/$(1)/check.txt 2>&1; \
	    status=$$$$?; cat $(VIEWS)/$(1)/check.txt; exit $$$$status
endef
$(foreach revision,$(REVISIONS),$(eval $(call view_check,$(revision))))

.PHONY: views
views: $(addprefix views-check-,$(REVISIONS))
