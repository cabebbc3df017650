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

# The capture ECO, on a copy of the released routed database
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
        lanes-check function ci ci-west signoff handoff clean FORCE \
        capture capture-before capture-gds capture-checks early-capture capture-unchanged \
        capture-unchanged-fails release-sums release-check release-check-fails ci-release ci-x8 clock-budget signoff-release signoff-x8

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
include tools/west.mk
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

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

EARLY_OUT ?= build/signoff/early

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT) -j $(THREADS) $(EARLY_FLAGS)

# The capture constraints on the same placed block
early-capture: $(PLACED_DEF)
	signoff run signoff/$(DESIGN)_capture.toml --early $(PLACED_DEF) --out build/signoff/early_capture -j $(THREADS)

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

# The sign-off command's frozen check refuses a final layout that is
# byte for byte its start. While the capture ECO finds nothing to
# repair and writes the released database unchanged, this comparison
# stands in for it (signoff/pending); once the ECO changes the layout,
# it fails and the sign-off command judges the change.
CAPTURE_UNCHANGED = if cmp -s $(FINAL_DEF) $(1); then \
        echo "capture-unchanged: pass, $(1) is the released DEF byte for byte"; \
    else \
        echo "capture-unchanged: FAIL, $(1) differs from the released DEF; the frozen check of the sign-off command judges it"; \
        exit 1; \
    fi

capture-unchanged: $(FINAL_DEF) $(ECO_DEF)
	@$(call CAPTURE_UNCHANGED,$(ECO_DEF))

# A released DEF with one register resized must be reported as changed
capture-unchanged-fails: $(FINAL_DEF) tests/cases/capture_resized_flop.sed
	@mkdir -p $(ECO_BUILD)/cases
	sed -f tests/cases/capture_resized_flop.sed $(FINAL_DEF) > $(ECO_BUILD)/cases/resized_flop.def
	@if ($(call CAPTURE_UNCHANGED,$(ECO_BUILD)/cases/resized_flop.def)) > $(ECO_BUILD)/cases/resized_flop.log; then \
	    cat $(ECO_BUILD)/cases/resized_flop.log; echo "capture-unchanged passed a resized register"; exit 1; fi
	@cat $(ECO_BUILD)/cases/resized_flop.log
	@echo "capture-unchanged refused the resized register"

# ------------------------------------------------------------------
# Release inputs
# ------------------------------------------------------------------

# Release 1.1 must build as released, so its inputs are held to the
# sums of its commit. RTL files are read by a wildcard, so none may be
# added either. The Makefile carries every level and is left out.
RELEASE        := 1.1
RELEASE_COMMIT := 2da3794
RELEASE_SUMS   := tests/release_$(RELEASE).sha256
RELEASE_INPUTS := rtl/*.sv constraints/*.sdc design.json flow/config.mk flow/*.tcl flow/gds.py \
                  signoff/fleurance_msd*.toml eco/*.tcl tools/synth.tcl tools/tools.mk tools/eco.mk
RELEASE_CASE   := build/release_check

release-sums:
	python3 scripts/release_sums.py write --commit $(RELEASE_COMMIT) --release $(RELEASE) \
	    --output $(RELEASE_SUMS) --closed 'rtl/*.sv' \
	    --note 'The Makefile is left out, since it carries the derivative too. A' \
	    --note 'change to it is judged by building the release again and comparing' \
	    --note 'its routed DEF with the released one byte for byte.' \
	    $(foreach pattern,$(RELEASE_INPUTS),'$(pattern)')

release-check:
	python3 scripts/release_sums.py check $(RELEASE_SUMS)

# A copy of the inputs with one setting changed and one RTL file added
# must be refused for both
release-check-fails: tests/cases/release_setting_changed.sed
	rm -rf $(RELEASE_CASE) && mkdir -p $(RELEASE_CASE)
	tar cf - $$(grep -v '^#' $(RELEASE_SUMS) | awk '{print $$2}') | tar xf - -C $(RELEASE_CASE)
	sed -i -f tests/cases/release_setting_changed.sed $(RELEASE_CASE)/flow/settings.tcl
	cp rtl/msd_sync.sv $(RELEASE_CASE)/rtl/msd_spare.sv
	@if cmp -s flow/settings.tcl $(RELEASE_CASE)/flow/settings.tcl; then \
	    echo "release_setting_changed.sed changed nothing"; exit 1; fi
	@if python3 scripts/release_sums.py check --root $(RELEASE_CASE) $(RELEASE_SUMS) \
	        > $(RELEASE_CASE)/check.log 2>&1; then \
	    cat $(RELEASE_CASE)/check.log; echo "release-check passed a changed copy"; exit 1; fi
	@grep "FAIL flow/settings.tcl differs" $(RELEASE_CASE)/check.log
	@grep "FAIL rtl/msd_spare.sv is new" $(RELEASE_CASE)/check.log
	@echo "release-check refused the changed setting and the added RTL file"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Three sides at once, each on CI_THREADS threads: release 1.x with
# release 1.2's ECO and release 1.3's spares, release 1.2's function
# checks (release 1.3's RTL is release 1.2's), and the derivative.
# Each side runs to its end, and the target fails if any did.
CI_THREADS ?= 4
CI_SIDES   := ci-release ci-west ci-x8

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
# through placement, equivalence, early sign-off of both
# configurations, its placement check, and its inputs held to the sums
# of release 1.1; then release 1.1's database, release 1.2's ECO on it
# and the sign-off command's equivalence of the ECO's netlist with the
# resynthesized 1.2 RTL (ci-west-eco, tools/west.mk); then release
# 1.3's spare stage on release 1.2's database, the spare check and its
# refusal of a bad layout, the scan rule's refusal of a flop outside
# the chains, and the equivalence of release 1.3's netlist
# (ci-spares-eco, tools/spares.mk)
ci-release: release-check release-check-fails function lanes-check place equivalence early early-capture \
            check-floorplan check-floorplan-fails ci-west-eco ci-spares-eco

# Release 1.2: the sign-off command's lock, design, bench, coverage and
# mutant checks on its RTL with the testbench
ci-west: west-function

# The derivative: function checks, flow through placement, equivalence,
# its early sign-off in every mode and its floorplan and scan check
ci-x8:
	$(MAKE) LEVEL=x8 function place equivalence early check-floorplan

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# make signoff signs off the current release of each level: release
# 1.3 (signoff-spares, tools/spares.mk: release 1.1's database built
# with its inputs held to the release's sums, release 1.2's ECO on it
# as the spare stage's start, the spare stage, the sign-off command and
# the own checks) and the derivative (signoff-x8). SPARES_SIGNOFF_FLAGS
# and X8_SIGNOFF_FLAGS go to the two runs. Release 1.2, which release
# 1.3 supersedes, stays runnable by signoff-west, and release 1.0 and
# 1.1 by signoff-release.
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

# Release 1.0 and 1.1 (superseded by release 1.2): from a clean
# checkout to GDS, the capture ECO on a copy of the released database
# and its GDS, then the sign-off command on both configurations side by
# side, and the project's own checks on both layouts. Every step runs
# even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS and CAPTURE_SIGNOFF_FLAGS go to the two runs; two runs
# that both record would write runs/signoff.csv at once, so the target
# refuses that.
SIGNOFF_RUNS := $(DESIGN) $(DESIGN)_capture

signoff-x8:
	@status=0; \
	$(MAKE) LEVEL=x8 gds report || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/$(DESIGN)_x8.toml --out build/signoff/$(DESIGN)_x8 -j $(THREADS) $(X8_SIGNOFF_FLAGS) \
	    > build/signoff/$(DESIGN)_x8.out 2>&1 || status=1; \
	cat build/signoff/$(DESIGN)_x8.out; \
	$(MAKE) LEVEL=x8 checks check-floorplan check-utilization || status=1; \
	exit $$status

signoff-release:
	@case "$(SIGNOFF_FLAGS)" in *--record*) case "$(CAPTURE_SIGNOFF_FLAGS)" in *--record*) \
	    echo "signoff: record one configuration at a time"; exit 1;; esac;; esac
	@status=0; \
	$(MAKE) gds report capture-gds capture-before || status=1; \
	mkdir -p build/signoff; \
	for run in $(SIGNOFF_RUNS); do \
	    case $$run in *_capture) flags="$(CAPTURE_SIGNOFF_FLAGS)";; *) flags="$(SIGNOFF_FLAGS)";; esac; \
	    { signoff run signoff/$$run.toml --out build/signoff/$$run -j $(THREADS) $$flags \
	        > build/signoff/$$run.out 2>&1; echo $$? > build/signoff/$$run.rc; } & \
	done; \
	wait; \
	for run in $(SIGNOFF_RUNS); do \
	    cat build/signoff/$$run.out; \
	    [ "$$(cat build/signoff/$$run.rc)" = 0 ] || status=1; \
	done; \
	$(MAKE) checks check-floorplan check-utilization capture-checks capture-unchanged || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
