# ---------------------------------------------------------------------------
# eco.mk : the top's I/O ECO on the base's routed database
# ---------------------------------------------------------------------------

# The ECO starts from the base's final database and writes a folder of its
# own. ECO_BASE may name a copy of that database.
ECO_BASE  ?= $(BUILD)/kfp_top/final
ECO_BUILD ?= $(BUILD)/kfp_top_eco
ECO_SDC   := constraints/kfp_top_eco.func.sdc
ECO_ENV    = LEVEL=kfp_top SDC=$(ECO_SDC) ABSTRACT_LEFS="$(TOP_LEFS)" ABSTRACT_VIEWS="$(TOP_VIEWS)" \
             ECO_PORT_MARGIN=$(ECO_PORT_MARGIN) REPAIR_HOOK=$(ECO_REPAIR_HOOK)

# The moved outputs are repaired ECO_PORT_MARGIN ps inside their budget
# (flow/top_eco_held.tcl says why). With 80 ps, the moved outputs of run
# R27's ECO keep 46.5 ps or more in flat timing at SS.
ECO_PORT_MARGIN ?= 80

.PHONY: eco-io eco-final eco-gds eco-check

# ---------------------------------------------------------------------------
# Pin move, repair and routing
# ---------------------------------------------------------------------------
$(ECO_BUILD)/io/inputs.stamp: $(ECO_BASE)/final.odb $(TOP_ROUTE_VIEWS) FORCE
	@mkdir -p $(ECO_BUILD)/io
	@echo "$(ECO_MARGIN) $(ECO_HOLD) $(ECO_PORT_MARGIN)" | cmp -s - $(ECO_BUILD)/io/route.mode \
	    || echo "$(ECO_MARGIN) $(ECO_HOLD) $(ECO_PORT_MARGIN)" > $(ECO_BUILD)/io/route.mode
	@$(STAMP) $@ $(ECO_BASE)/final.odb $(TOP_ROUTE_VIEWS) $(ECO_SDC) flow/top_eco_held.tcl \
	    scripts/eco_def_nets.py $(ECO_REPAIR_HOOK) flow/kfp_top.tcl flow/top_corners.tcl flow/corners.tcl $(FLOW_COMMON) \
	    $(ECO_BUILD)/io/route.mode

# Each route of the ECO runs in a session of its own on a DEF in which every
# other net is a special net, so that the router cannot move the clock wires,
# and the routed nets' wiring is then spliced into the patched DEF. Signal
# nets with wires on M1 to M3 within ECO_MARGIN um of a changed cell stay
# regular, since those wires can block its pins, but nets on a partition's
# pins stay held. A route of every signal net around the clock nets moved the
# wires of 64 of 178 clock nets (run R14).
ECO_TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
ECO_NETS     := python3 scripts/eco_def_nets.py
ECO_MARGIN   ?= 1.0

# Held clock wires on M4 to M7 keep the tracks beside them free of new wires.
# As special nets they lose the tree's double spacing, and new neighbours at
# the least spacing moved clock arrivals by up to 45.9 ps (run R15). Inside
# ECO_HUB (um), from 5 um west of the prediction slice to the hub's east
# edge, the clock wires keep no such track, and in ECO_HUB_FREE every signal
# net may be routed again, because the moved chains leave the slice and
# cross the hub there. With the keep-outs cut only from 396 um, 84 markers
# were left where the chains leave the slice (x = 391.5 to 392.5 um). With
# every clock wire piece that enters the hub left without keep-outs over its
# whole length, the repair's new wires ran beside the own tree's wires over
# the slice and moved the output slice's clock by up to 27.5 ps (run R23).
# Only the trunk and the partitions' branches (ECO_HUB_NETS) lose their
# keep-outs in the whole hub. The own tree keeps them east of ECO_EXIT, the
# slice's west edge, where the chains leave the slice. In run R26, with
# every clock net open in the hub, the output slice's clock moved by 14.8
# ps on one base and setup failed by 11.3 ps on the next. With the own tree
# closed in the whole hub, 70 markers were left at x = 391 to 393 um.
# Signal nets with wires within two tracks of the trunk's and the branches'
# wires, on the same layer, stay held even beside a changed cell
# (--keep-beside-nets), so that the branches keep their neighbours. Released
# and routed again, such nets left the branches of u_pred and u_tile1, whose
# pins came about 9 ps earlier at SS and the others 4 to 5 ps, and the
# partition pins ended 11.1 ps apart (run R27).
ECO_HUB      ?= 386 0 424 18
ECO_HUB_FREE ?= 398 0 422 14
ECO_HUB_NETS ?= clk_trunk_.*|clk_u_.*
ECO_EXIT     ?= 386 0 395 18
ECO_HOLD     ?= --halo-tracks 1 --halo-layers M4,M5,M6,M7 --halo-nets '.*' \
                --held-on u_tile0,u_tile1,u_tile2,u_tile3,u_pred \
                --halo-skip $(ECO_HUB) --free-box $(ECO_HUB_FREE) --halo-skip-nets '$(ECO_HUB_NETS)' \
                --halo-open $(ECO_EXIT) --keep-beside-nets '$(ECO_HUB_NETS)' --keep-beside-tracks 2

define eco_route
	$(ECO_NETS) hold $(1).def $(1).held.def --route $(1).nets --tech-lef $(ECO_TECH_LEF) \
	    --free-around $(1).cells --margin $(ECO_MARGIN) --free-layers M1,M2,M3 $(ECO_HOLD) \
	    --released $(1).released
	$(ECO_ENV) ECO_STEP=route IN=$(1).held.def OUT=$(dir $(1)) ROUTED=$(1).routed.def DRC=$(1).drc \
	    $(ROUTER) -log $(1).route.log flow/top_eco_held.tcl > /dev/null \
	    || { tail -n 20 $(1).route.log; exit 1; }
	$(ECO_NETS) splice $(1).def $(1).routed.def $(1).spliced.def --route $(1).nets --also $(1).released
endef

$(ECO_BUILD)/io/io.odb: $(ECO_BUILD)/io/inputs.stamp
	$(ECO_ENV) ECO_STEP=prepare IN=$(ECO_BASE)/final.odb OUT=$(ECO_BUILD)/io \
	    $(ROUTER) -log $(ECO_BUILD)/io/prepare.log flow/top_eco_held.tcl > /dev/null \
	    || { tail -n 20 $(ECO_BUILD)/io/prepare.log; exit 1; }
	$(call eco_route,$(ECO_BUILD)/io/moved)
	$(ECO_ENV) ECO_STEP=repair IN=$(ECO_BUILD)/io/moved.spliced.def OUT=$(ECO_BUILD)/io \
	    $(ROUTER) -log $(ECO_BUILD)/io/repair.log flow/top_eco_held.tcl > /dev/null \
	    || { tail -n 20 $(ECO_BUILD)/io/repair.log; exit 1; }
	$(call eco_route,$(ECO_BUILD)/io/repaired)
	$(ECO_ENV) ECO_STEP=finish IN=$(ECO_BUILD)/io/repaired.spliced.def OUT=$(ECO_BUILD)/io \
	    DRC="$(ECO_BUILD)/io/moved.drc $(ECO_BUILD)/io/repaired.drc" \
	    $(ROUTER) -log $(ECO_BUILD)/io/io.log flow/top_eco_held.tcl > /dev/null \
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

doc/img/kfp_top_eco_routed.png: $(ECO_BUILD)/final/kfp_top_eco_routed.png
	mkdir -p doc/img
	cp $< $@

eco-final: $(ECO_BUILD)/final/kfp_top.gds doc/img/kfp_top_eco_routed.png eco-check
