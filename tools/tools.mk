# ------------------------------------------------------------------
# tools.mk: tool commands and the rules that run them
# ------------------------------------------------------------------

SYNTHESIS := gatesyn
LAYOUT    := laypnr
SIMULATOR := poppy
EQUIV     := eqcheck

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth

$(NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(SYNTH_DIR)/reports
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(DESIGN) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	    $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

# Each stage script reads its inputs from the environment and writes
# into its own folder
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	STAGE_DIR=$(BUILD)/$(1) BUILD_DIR=$(BUILD) \
	    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	@if grep -E "STA-0473|\] (port|pin|cell|net|clock|instance|lib cell) '.*' not found" $(BUILD)/$(1)/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(FLOORPLAN): $(SUMS)/floorplan.sum
	$(call layout_stage,floorplan)
	@grep -h "^floorplan:" $(BUILD)/floorplan/floorplan.log

$(GRID): $(SUMS)/pdn.sum
	$(call layout_stage,pdn)

$(SCAN): $(SUMS)/scan.sum
	$(call layout_stage,scan)
	@grep -h "^scan:" $(BUILD)/scan/scan.log

$(PLACED) $(PLACED_DEF) &: $(SUMS)/place.sum
	$(call layout_stage,place)

$(TIMING): $(SUMS)/timing.sum
	$(call layout_stage,timing)
	@cat $@

$(TREE): $(SUMS)/cts.sum
	$(call layout_stage,cts)
	@grep -h "^cts:" $(BUILD)/cts/cts.log
	@cat $(BUILD)/cts/summary.rpt

$(GROUTED): $(SUMS)/groute.sum
	$(call layout_stage,groute)
	@grep -h "GRT-9010\|GRT-9011\|^groute:" $(BUILD)/groute/groute.log
	@cat $(BUILD)/groute/summary.rpt

$(ROUTED) $(ROUTED_DEF) $(ROUTED_V) &: $(SUMS)/route.sum
	$(call layout_stage,route)
	@grep -h "^route:" $(BUILD)/route/route.log

$(ROUTED_RPT): $(SUMS)/report.sum
	$(call layout_stage,report)
	@cat $@

$(FINAL) $(FINAL_DEF) $(FINAL_V) $(FINAL_SPEF) &: $(SUMS)/eco.sum
	$(call layout_stage,eco)
	@grep -h "^eco:" $(BUILD)/eco/eco.log
	@cat $(BUILD)/eco/summary.rpt

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# The checker refuses linked paths and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below
EQ_DIR = $(realpath $(BUILD))/equivalence
comma  := ,
nothing :=
space  := $(nothing) $(nothing)
EQ_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(abspath $(lib))')))

equivalence: $(PLACED)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS) ref --names slang --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    $(foreach parameter,$(PARAMETERS),-G $(parameter)) \
	    --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1
	sed -e '/^ *scan_out,$$/d' \
	    -e 's/^\( *\)output \(\[7:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
	    $(BUILD)/place/$(DESIGN).v > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(EQ_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_fs', 'clk_cfg', 'scan_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status

# ------------------------------------------------------------------
# Elaboration of the lane counts
# ------------------------------------------------------------------

CELL_MODELS := $(KIT)/libs.ref/sky130_fd_sc_hd/verilog
ELAB_DIR    := $(BUILD)/elab
ELAB        := $(SIMULATOR) elab --top $(DESIGN) $(RTL) sim/*.v \
               -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v

# 4 and 8 must elaborate, and any other count must stop with an error
lanes-check:
	@mkdir -p $(ELAB_DIR)
	$(ELAB) -G LANES=4 > $(ELAB_DIR)/lanes4.log 2>&1 || { tail -5 $(ELAB_DIR)/lanes4.log; exit 1; }
	$(ELAB) -G LANES=8 > $(ELAB_DIR)/lanes8.log 2>&1 || { tail -5 $(ELAB_DIR)/lanes8.log; exit 1; }
	@if $(ELAB) -G LANES=6 > $(ELAB_DIR)/lanes6.log 2>&1; then \
	    echo "lanes-check: LANES=6 elaborated"; exit 1; fi
	@grep -q "LANES must be 4 or 8" $(ELAB_DIR)/lanes6.log || { tail -5 $(ELAB_DIR)/lanes6.log; exit 1; }
	@echo "lanes-check: 4 and 8 elaborate, 6 stops with an error"
