# ------------------------------------------------------------------
# Makefile: synthesis, layout, GDS and checks
# ------------------------------------------------------------------

include flow/config.mk

# ------------------------------------------------------------------
# Level
# ------------------------------------------------------------------

# Release 1.x by default. LEVEL=x8 builds the full-rate derivative
# from its own design file, settings and scripts into its own build
# folder, and judges it by its own sign-off configuration.
LEVEL ?=

ifeq ($(LEVEL),x8)
include flow/x8/config.mk
ifeq ($(DESIGN_FILE),design.json)
$(info x8: the release RTL of design.json stands in, at LANES = 8)
endif
BUILD          ?= build/x8
LANES          ?= 8
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME)_x8.toml
EARLY_OUT      ?= build/signoff/x8_early
EARLY_FLAGS     = -D build=$(BUILD)
PICTURE        ?= doc/x8/layout_placed.png
ROUTED_PICTURE ?= doc/x8/layout.png
ECO_BUILD      ?= $(BUILD)/capture
override CHECKS_DIR := $(BUILD)/checks

# Capture is timed by the flow's own stages from the first tree on
LEVEL_SDC       = $(CAPTURE_SDC)
else ifneq ($(LEVEL),)
$(error LEVEL=$(LEVEL) is not a level: leave it empty for release 1.x or give x8)
endif

# The flow scripts of the level by name, its own where it has one
scripts = $(foreach name,$(1),$(firstword $(wildcard $(if $(LEVEL),flow/$(LEVEL)/$(name).tcl)) flow/$(name).tcl))

DESIGN     := $(DESIGN_NAME)
BUILD      ?= build/flow
THREADS    ?= 4
SEED       ?= 1
LANES      ?= 4

RTL        ?= $(VERILOG_FILES)
PARAMETERS ?= LANES=$(LANES)

KIT          := $(PDK_ROOT)/sky130A
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
CELL_LIB_DIR := $(KIT)/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR     := $(KIT)/libs.ref/sky130_sram_macros
SRAMS        := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8

TECH_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB  := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEWS     := $(BUILD)/views
SRAM_LIBS := $(SRAMS:%=$(VIEWS)/%.lib)
SRAM_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)
SLOW_LIBS := $(SLOW_LIB) $(SRAM_LIBS)
FAST_LIB  := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
FAST_LIBS := $(FAST_LIB) $(SRAM_LIBS)
RULES_SLOW := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RULES_FAST := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

FUNC_SDC   := $(SDC_FILE)
SHIFT_SDC  := constraints/shift.sdc

SUMS       := $(BUILD)/sums
NETLIST    := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN  := $(BUILD)/floorplan/$(DESIGN).odb
GRID       := $(BUILD)/pdn/$(DESIGN).odb
SCAN       := $(BUILD)/scan/$(DESIGN).odb
PLACED     := $(BUILD)/place/$(DESIGN).odb
PLACED_DEF := $(BUILD)/place/$(DESIGN).def
TIMING     := $(BUILD)/timing/summary.rpt
TREE       := $(BUILD)/cts/$(DESIGN).odb
GROUTED    := $(BUILD)/groute/$(DESIGN).odb
ROUTED     := $(BUILD)/route/$(DESIGN).odb
ROUTED_DEF := $(BUILD)/route/$(DESIGN).def
ROUTED_V   := $(BUILD)/route/$(DESIGN).v
ROUTED_RPT := $(BUILD)/report/summary.rpt
FINAL      := $(BUILD)/eco/$(DESIGN).odb
FINAL_DEF  := $(BUILD)/eco/$(DESIGN).def
FINAL_V    := $(BUILD)/eco/$(DESIGN).v
FINAL_SPEF := $(BUILD)/eco/slow.spef $(BUILD)/eco/fast.spef
GDS        := $(BUILD)/final/$(DESIGN).gds

# The capture stage, on a copy of the flow's final database
ECO_BUILD   ?= build/capture
ECO_SUMS    := $(ECO_BUILD)/sums
CAPTURE_SDC := constraints/capture.sdc
ECO_DB      := $(ECO_BUILD)/eco/$(DESIGN).odb
ECO_DEF     := $(ECO_BUILD)/eco/$(DESIGN).def
ECO_V       := $(ECO_BUILD)/eco/$(DESIGN).v
ECO_SPEF    := $(ECO_BUILD)/eco/slow.spef $(ECO_BUILD)/eco/fast.spef
ECO_GDS     := $(ECO_BUILD)/final/$(DESIGN).gds
PICTURE    ?= doc/layout_placed.png
ROUTED_PICTURE ?= doc/layout.png

export DESIGN THREADS SEED TECH_LEF CELL_LEF PLATFORM_DIR NETLIST FUNC_SDC SHIFT_SDC CAPTURE_SDC
export SLOW_LIBS FAST_LIBS SRAM_LEFS RULES_SLOW RULES_FAST
export ECO_DIR  := $(CURDIR)/eco

# A level's stages run from a folder of scripts in its build folder:
# those of flow/, with the level's own in place of the shared ones of
# the same name. The copies change only with their sources.
ifeq ($(LEVEL),)
export FLOW_DIR := $(CURDIR)/flow
LEVEL_SCRIPTS :=
else
LEVEL_DIR     := $(BUILD)/scripts
LEVEL_SCRIPTS := $(sort $(patsubst flow/%,$(LEVEL_DIR)/%,$(wildcard flow/*.tcl)) \
                        $(patsubst flow/$(LEVEL)/%,$(LEVEL_DIR)/%,$(wildcard flow/$(LEVEL)/*.tcl)))
export FLOW_DIR := $(abspath $(LEVEL_DIR))

$(LEVEL_DIR)/%.tcl: flow/$(LEVEL)/%.tcl FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(LEVEL_DIR)/%.tcl: flow/%.tcl FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
endif

.PHONY: all synth views floorplan pdn scan place timing cts groute route report gds \
        eco picture routed-picture early equivalence check-floorplan check-utilization check-floorplan-fails \
        lanes-check function ci signoff handoff clean FORCE \
        capture capture-before capture-gds capture-checks ci-release ci-x8 clock-budget signoff-x8

all: timing check-floorplan

synth: $(NETLIST)
views: $(SRAM_LIBS) $(SRAM_LEFS)
floorplan: $(FLOORPLAN)
pdn: $(GRID)
scan: $(SCAN)
place: $(PLACED)
timing: $(TIMING)
cts: $(TREE)
groute: $(GROUTED)
route: $(ROUTED)
report: $(ROUTED_RPT)
eco: $(FINAL)
gds: $(GDS)
capture: $(ECO_DB)
capture-before: $(ECO_BUILD)/before/before.rpt
capture-gds: $(ECO_GDS)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage's sum is rewritten only when the content of its inputs or
# its settings change, so stages redo on content and not on dates
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SUMS)/synth.sum: $(RTL) $(FUNC_SDC) $(SRAM_LIBS) tools/synth.tcl FORCE
	$(call content_sum,$(PARAMETERS) $(SEED))

$(SUMS)/floorplan.sum: $(NETLIST) $(SRAM_LEFS) $(SLOW_LIBS) $(call scripts,floorplan pins common settings) FORCE
	$(call content_sum,)

$(SUMS)/pdn.sum: $(FLOORPLAN) $(call scripts,pdn common settings) FORCE
	$(call content_sum,)

$(SUMS)/scan.sum: $(GRID) $(call scripts,scan common settings) FORCE
	$(call content_sum,)

$(SUMS)/place.sum: $(SCAN) $(FUNC_SDC) $(SLOW_LIBS) $(call scripts,place stitch pins clocks common settings) FORCE
	$(call content_sum,)

$(SUMS)/timing.sum: $(PLACED) $(FUNC_SDC) $(SLOW_LIBS) $(call scripts,timing settings) FORCE
	$(call content_sum,)

LATE_STAGE := $(FUNC_SDC) $(SHIFT_SDC) $(SLOW_LIBS) $(FAST_LIBS) $(call scripts,corners shift \
              rc clocks summary common settings) $(LEVEL_SDC)

$(SUMS)/cts.sum: $(PLACED) $(LATE_STAGE) $(call scripts,cts tree) FORCE
	$(call content_sum,)

$(SUMS)/groute.sum: $(TREE) $(LATE_STAGE) $(call scripts,groute) FORCE
	$(call content_sum,)

$(SUMS)/route.sum: $(GROUTED) $(LATE_STAGE) $(call scripts,route) FORCE
	$(call content_sum,)

$(SUMS)/report.sum: $(ROUTED) $(LATE_STAGE) $(RULES_SLOW) $(RULES_FAST) $(call scripts,report) FORCE
	$(call content_sum,)

$(SUMS)/eco.sum: $(ROUTED) $(ROUTED_RPT) $(LATE_STAGE) $(RULES_SLOW) $(RULES_FAST) $(call scripts,eco) FORCE
	$(call content_sum,)

FORCE:

# The copies of a level's scripts stand before any of its stages runs
$(addprefix $(SUMS)/,floorplan.sum pdn.sum scan.sum place.sum timing.sum cts.sum groute.sum route.sum \
                     report.sum eco.sum): | $(LEVEL_SCRIPTS)

# ------------------------------------------------------------------
# Run-time SRAM views
# ------------------------------------------------------------------

# The kit's 0.04 ns slew limit on address and mask pins is dropped,
# the SDC holds those pins instead
$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The kit's SRAM LEFs carry no antenna values, so every input pin
# gets a gate area for the router's antenna repair
$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '/^VERSION /{print "VERSION 5.7 ;"; next} \
	     /^ *PIN /{pin=1} \
	     pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; pin=0; next} \
	     /DIRECTION/{pin=0} {print}' $< > $@

include tools/tools.mk
include tools/checks.mk
include tools/handoff$(LEVEL:%=_%).mk
include tools/growth.mk
include tools/correlate.mk
include tools/eco.mk
ifeq ($(LEVEL),)
include tools/spares.mk
endif
ifneq ($(LEVEL),)
include tools/levels.mk

# The checks that read the level's settings need its copies as well
clock-report clock-report-trial clock-report-fails $(TRIAL_DB): | $(LEVEL_SCRIPTS)
endif
include tools/measure.mk

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

PYTHON    ?= python3
CELL_GDS  := $(KIT)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS  := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)

# $(1) DEF, $(2) GDS
define gds_merge
	@mkdir -p $(dir $(2))
	$(PYTHON) flow/gds.py --def $(1) --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt --work $(patsubst %/,%,$(dir $(2))) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	    --gds $(CELL_GDS) $(foreach gds,$(SRAM_GDS),--gds $(gds)) \
	    --out $(2) > $(dir $(2))gds.log 2>&1 || { tail -20 $(dir $(2))gds.log; exit 1; }
	@grep -h "^gds:" $(dir $(2))gds.log
endef

$(GDS): $(FINAL_DEF) $(SRAM_LEFS) flow/gds.py $(PLATFORM_DIR)/sky130hd.lyt
	$(call gds_merge,$(FINAL_DEF),$@)

$(ECO_GDS): $(ECO_DEF) $(SRAM_LEFS) flow/gds.py $(PLATFORM_DIR)/sky130hd.lyt
	$(call gds_merge,$(ECO_DEF),$@)

# ------------------------------------------------------------------
# Pictures and checks
# ------------------------------------------------------------------

picture: $(PICTURE)
routed-picture: $(ROUTED_PICTURE)

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PLACED_DEF=$(PLACED_DEF) \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert $@ -colors 16 PNG8:$@

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PLACED_DEF=$(FINAL_DEF) \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/routed_picture.log 2>&1
	convert $@ -resize 1000x -colors 16 PNG8:$@

SIGNOFF_CONFIG ?= signoff/$(DESIGN)_spares.toml

EARLY_OUT ?= build/signoff/early

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT) -j $(THREADS) $(EARLY_FLAGS)

# Testbench, sign-off's checks of the sources, and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

FUNCTION_OUT ?= build/signoff/$(if $(LEVEL),$(LEVEL)_)function

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(FUNCTION_OUT) -j $(THREADS)

CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings $(call scripts,settings) \
                   --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef))

# Utilization is the routed block's, since the trees and repairs add
# about a quarter to the placed cell area
check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) --only pins --only macros --only scan --only layers --only placement $(PLACED_DEF)
	@echo "check-floorplan: utilization left to check-utilization on the routed block"

check-utilization: $(FINAL_DEF)
	$(CHECK_FLOORPLAN) --only utilization $(FINAL_DEF)

# Each region's insertion estimated from the placed block against the
# budget and limits of the level's settings, which only the derivative
# sets. The report stays beside the placed block.
clock-budget: $(PLACED_DEF) $(SRAM_LEFS)
	@python3 scripts/clock_budget.py --settings $(call scripts,settings) --lib $(SLOW_LIB) \
	    --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) $(PLACED_DEF) \
	    > $(BUILD)/place/clock_budget.rpt; status=$$?; cat $(BUILD)/place/clock_budget.rpt; exit $$status

# A pin moved to the wrong edge must be refused, and the same case
# with the pin on its own edge must pass
check-floorplan-fails: $(SRAM_LEFS)
	@mkdir -p $(BUILD)
	$(CHECK_FLOORPLAN) --only pins tests/cases/floorplan_pins_good.def
	@if $(CHECK_FLOORPLAN) --only pins tests/cases/floorplan_pin_wrong_side.def \
	        > $(BUILD)/check_floorplan_fails.log 2>&1; then \
	    cat $(BUILD)/check_floorplan_fails.log; \
	    echo "check_floorplan passed a pin on the wrong edge"; exit 1; \
	fi
	@grep FAIL $(BUILD)/check_floorplan_fails.log
	@echo "check_floorplan refused the pin on the wrong edge"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Both levels at once, each on CI_THREADS threads. Each side runs to
# its end, and the target fails if any did.
CI_THREADS ?= 4
CI_SIDES   := ci-release ci-x8

ci:
	@mkdir -p build
	@status=0; \
	for side in $(CI_SIDES); do \
	    { $(MAKE) $$side THREADS=$(CI_THREADS) > build/$$side.log 2>&1; echo $$? > build/$$side.rc; } & \
	done; \
	wait; \
	for side in $(CI_SIDES); do \
	    echo "==== $$side: exit $$(cat build/$$side.rc)"; cat build/$$side.log; \
	    [ "$$(cat build/$$side.rc)" = 0 ] || status=1; \
	done; \
	exit $$status

# Release 1.x: its function checks with the shared testbench, flow
# through placement, equivalence, early sign-off in every mode and the
# placement check; then the flow to its final database, the capture
# stage, the spare stage, the spare check and its refusal of a bad
# layout, the scan rule's refusal of a flop outside the chains, and the
# equivalence of the netlist with spares (ci-spares-eco,
# tools/spares.mk). The unit test of the core reset across FIFO pushes
# and its refusal of the broken resets run here for both levels, whose
# reset and output units are shared; the structural check of the core
# reset's boundary runs on each level's synthesized netlist, and the
# power-up test of the west port's valid flag on each level's RTL. The
# run rate test's refusals run here too, on both levels' RTL.
ci-release: function lanes-check fifo-reset fifo-reset-fails power-up power-up-fails measure-rate-fails \
            place equivalence reset-domains reset-domains-fails early check-floorplan check-floorplan-fails \
            ci-spares-eco

# The derivative: function checks, the west port's power-up test, flow
# through placement, equivalence, the core reset's boundary, its early
# sign-off in every mode and its floorplan and scan check
ci-x8:
	$(MAKE) LEVEL=x8 function power-up power-up-fails place equivalence reset-domains early check-floorplan

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# make signoff signs off the current release of each level: release
# 1.x with spares (signoff-spares, tools/spares.mk: the flow from
# synthesis, the capture stage, the spare stage, the sign-off command
# and the own checks) and the derivative (signoff-x8).
# SPARES_SIGNOFF_FLAGS and X8_SIGNOFF_FLAGS go to the two runs.
#
# Both levels side by side where the machine has the memory for both,
# else one after the other. The derivative's run took about 28 GB (run
# r18) and a release 1.x run up to 14.3 GB (run r27).
SIGNOFF_PARALLEL_GB ?= 64

signoff:
	@mkdir -p build/signoff; \
	status=0; \
	available=$$(awk '/^MemAvailable:/ {print int($$2 / 1048576)}' /proc/meminfo); \
	if [ "$$available" -ge $(SIGNOFF_PARALLEL_GB) ]; then \
	    echo "signoff: $$available GB available, both levels side by side"; \
	    for level in spares x8; do \
	        { $(MAKE) signoff-$$level > build/signoff/level_$$level.log 2>&1; \
	          echo $$? > build/signoff/level_$$level.rc; } & \
	    done; \
	    wait; \
	    for level in spares x8; do \
	        cat build/signoff/level_$$level.log; \
	        [ "$$(cat build/signoff/level_$$level.rc)" = 0 ] || status=1; \
	    done; \
	else \
	    echo "signoff: $$available GB available, under $(SIGNOFF_PARALLEL_GB), one level after the other"; \
	    $(MAKE) signoff-spares || status=1; \
	    $(MAKE) signoff-x8 || status=1; \
	fi; \
	exit $$status

signoff-x8:
	@status=0; \
	$(MAKE) LEVEL=x8 gds report || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/$(DESIGN)_x8.toml --out build/signoff/$(DESIGN)_x8 -j $(THREADS) $(X8_SIGNOFF_FLAGS) \
	    > build/signoff/$(DESIGN)_x8.out 2>&1 || status=1; \
	cat build/signoff/$(DESIGN)_x8.out; \
	$(MAKE) LEVEL=x8 checks check-floorplan check-utilization || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
