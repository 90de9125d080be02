# ---------------------------------------------------------------------------
# eco.mk : the top's I/O ECO on the base's routed database
# ---------------------------------------------------------------------------

# The ECO starts from the base's final database and writes a folder of its
# own. ECO_BASE may name a copy of that database.
ECO_BASE  ?= $(BUILD)/kfp_top/final
ECO_BUILD ?= $(BUILD)/kfp_top_eco
ECO_SDC   := constraints/kfp_top_eco.func.sdc
ECO_ENV    = LEVEL=kfp_top SDC=$(ECO_SDC) ABSTRACT_LEFS="$(TOP_LEFS)" ABSTRACT_VIEWS="$(TOP_VIEWS)"

.PHONY: eco-io eco-final eco-gds eco-check

# ---------------------------------------------------------------------------
# Pin move, repair and routing
# ---------------------------------------------------------------------------
$(ECO_BUILD)/io/inputs.stamp: $(ECO_BASE)/final.odb $(TOP_ROUTE_VIEWS) FORCE
	@$(STAMP) $@ $(ECO_BASE)/final.odb $(TOP_ROUTE_VIEWS) $(ECO_SDC) flow/top_eco_io.tcl flow/kfp_top.tcl \
	    flow/top_corners.tcl flow/corners.tcl $(FLOW_COMMON)

$(ECO_BUILD)/io/io.odb: $(ECO_BUILD)/io/inputs.stamp
	$(ECO_ENV) IN=$(ECO_BASE)/final.odb OUT=$(ECO_BUILD)/io \
	    $(ROUTER) -log $(ECO_BUILD)/io/io.log flow/top_eco_io.tcl > /dev/null \
	    || { tail -n 20 $(ECO_BUILD)/io/io.log; exit 1; }

eco-io: $(ECO_BUILD)/io/io.odb

# ---------------------------------------------------------------------------
# Netlist, DEF and GDS
# ---------------------------------------------------------------------------
$(ECO_BUILD)/final/inputs.stamp: $(ECO_BUILD)/io/io.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/io/io.odb flow/top_final.tcl flow/kfp_top.tcl $(FLOW_COMMON)

$(ECO_BUILD)/final/final.odb: $(ECO_BUILD)/final/inputs.stamp
	$(ECO_ENV) IN=$(ECO_BUILD)/io/io.odb OUT=$(ECO_BUILD)/final \
	    $(ROUTER) -log $(ECO_BUILD)/final/final.log flow/top_final.tcl > /dev/null \
	    || { tail -n 20 $(ECO_BUILD)/final/final.log; exit 1; }

$(ECO_BUILD)/final/gds.stamp: $(ECO_BUILD)/final/final.odb $(TOP_LEFS) $(TOP_PARTITION_GDS) FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final/final.def $(TOP_LEFS) $(TOP_PARTITION_GDS) flow/top_stream.py

$(ECO_BUILD)/final/kfp_top.gds: $(ECO_BUILD)/final/gds.stamp
	$(STREAM) -rd design=kfp_top -rd def=$(ECO_BUILD)/final/final.def -rd lefs="$(TOP_LEFS)" \
	    -rd partitions="$(TOP_PARTITION_GDS)" -rd out=$@ -r flow/top_stream.py \
	    > $(ECO_BUILD)/final/stream.log 2>&1 || { tail -n 20 $(ECO_BUILD)/final/stream.log; exit 1; }

eco-gds: $(ECO_BUILD)/final/kfp_top.gds

# ---------------------------------------------------------------------------
# Picture and pin sides
# ---------------------------------------------------------------------------
$(ECO_BUILD)/final/routed.stamp: $(ECO_BUILD)/final/final.odb $(TOP_LEFS) FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final/final.def $(TOP_LEFS) flow/top_routed_picture.tcl

$(ECO_BUILD)/final/kfp_top_eco_routed.png: $(ECO_BUILD)/final/routed.stamp
	LEVEL=kfp_top IN=$(ECO_BUILD)/final/final.def ABSTRACT_LEFS="$(TOP_LEFS)" OUT=$@ \
	    $(VIEWER) flow/top_routed_picture.tcl > $(ECO_BUILD)/final/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/final/picture.log; exit 1; }

eco-check: $(ECO_BUILD)/final/final.odb scripts/check_floorplan.tcl
	LEVEL=kfp_top PIN_PLAN=eco IN=$(ECO_BUILD)/final/final.def ABSTRACT_LEFS="$(TOP_LEFS)" \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The clock nets must keep the base's wires, and every clock pin its arrival
# within 0.5 ps, both layouts extracted alike.
.PHONY: eco-clock
eco-clock: $(ECO_BUILD)/final/final.odb scripts/compare_clock_wires.py
	python3 scripts/compare_clock_wires.py $(ECO_BASE)/final.def $(ECO_BUILD)/final/final.def \
	    --base-arrivals $(ECO_BUILD)/io/base_arrivals.txt --eco-arrivals $(ECO_BUILD)/io/arrivals.txt \
	    --tolerance-ps 0.5

eco-final: $(ECO_BUILD)/final/kfp_top.gds $(ECO_BUILD)/final/kfp_top_eco_routed.png eco-check
