# ---------------------------------------------------------------------------
# tools.mk : tool commands, options and the equivalence rule
# ---------------------------------------------------------------------------

THREADS  ?= 4
PLATFORM := $(FLOW_HOME)/platforms/asap7
empty    :=
space    := $(empty) $(empty)
comma    := ,

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------
SYNTH     = THREADS=$(THREADS) gatesyn tools/synth.tcl
REFERENCE = gatesyn ref
ROUTER    = THREADS=$(THREADS) laypnr -threads $(THREADS) -no_init -no_splash -exit
EQUIV     = eqcheck
SIMULATOR = poppy sim
OPENROAD  = openroad -threads $(THREADS) -no_init -no_splash -exit
VIEWER    = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit

.PHONY: tool-versions
tool-versions:
	@gatesyn --version 2>&1 | grep -v '^generated-by'
	@laypnr -version
	@eqcheck --version
	@poppy --version
	@openroad -version

# ---------------------------------------------------------------------------
# Slow-corner Liberty, as synthesis reads it
# ---------------------------------------------------------------------------
LIB_REAL := $(realpath $(PLATFORM)/lib/NLDM)
SLOW_LIBS := $(foreach vt,LVT SLVT,\
    $(LIB_REAL)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_REAL)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_REAL)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_REAL)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_REAL)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeram7_64x256,$(LIB_REAL)/$(macro).lib)

# ---------------------------------------------------------------------------
# Equivalence of the tile netlist with its RTL
# ---------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. The
# scan outputs are tied low in the RTL and stitched in layout: both sides
# drop them, and scan_en is held at 0. Where the reference holds x (a read
# past the end of an array), the netlist may take any value there.
EQUIV_DIR = $(realpath $(BUILD))/kfp_tile/equiv

$(BUILD)/kfp_tile/equiv.stamp: $(BUILD)/kfp_tile/synth/kfp_tile.v FORCE
	@$(STAMP) $@ $< $(RTL_kfp_tile) tools/tools.mk

$(BUILD)/kfp_tile/equiv/verdict.txt: $(BUILD)/kfp_tile/equiv.stamp
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) --top kfp_tile $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v \
	    $(RTL_kfp_tile) > $(EQUIV_DIR)/reference.log 2>&1
	cp -r $(BUILD)/kfp_tile/synth/stages $(EQUIV_DIR)/in/stages
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r"output (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", text, count=1); \
	    head = text.index(");"); \
	    text = text[:head].replace("scan_out, ", "").replace(", scan_out", "") + text[head:]; \
	    open(sys.argv[2], "w").write(text)' $(BUILD)/kfp_tile/synth/kfp_tile.v $(EQUIV_DIR)/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'kfp_tile'"; \
	  echo "verilog_design2_top: 'kfp_tile'"; \
	  echo "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBS)))']"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; \
	      then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3000"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -n 1 equiv.log; \
	    if [ $$status -eq 0 ]; then tail -n 1 equiv.log > verdict.txt; fi; exit $$status
