# ------------------------------------------------------------------
# handoff_x8.mk: views of the derivative's routed block for the top
# ------------------------------------------------------------------

.PHONY: handoff-fails compare-views

# ------------------------------------------------------------------
# Inputs and folders
# ------------------------------------------------------------------

# The final database and GDS of the level's own build by default.
# HANDOFF_SOURCE names a folder that holds all of them instead
# (DESIGN.odb, DESIGN.gds and the SRAM views in views/), such as a
# frozen copy of a run, and HANDOFF_BUILD the folder to write into.
HANDOFF_SOURCE ?=
HANDOFF_BUILD  ?= $(BUILD)

# The inputs are named by absolute path, which no stage rule has as a
# target, so a hand-off never starts the layout flow. A missing input
# stops it with make's own error.
ifeq ($(HANDOFF_SOURCE),)
HANDOFF_DB         := $(abspath $(FINAL))
HANDOFF_GDS_IN     := $(abspath $(GDS))
HANDOFF_SRAM_VIEWS := $(abspath $(VIEWS))
else
HANDOFF_DB         := $(abspath $(HANDOFF_SOURCE)/$(DESIGN).odb)
HANDOFF_GDS_IN     := $(abspath $(HANDOFF_SOURCE)/$(DESIGN).gds)
HANDOFF_SRAM_VIEWS := $(abspath $(HANDOFF_SOURCE)/views)
endif

HANDOFF_OUT     := $(HANDOFF_BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_BUILD)/handoff_work
HANDOFF_SCRIPTS := $(HANDOFF_WORK)/scripts
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# ------------------------------------------------------------------
# Libraries and rules by corner
# ------------------------------------------------------------------

HANDOFF_SRAM_LIBS := $(SRAMS:%=$(HANDOFF_SRAM_VIEWS)/%.lib)
HANDOFF_SLOW_LIBS := $(SLOW_LIB) $(HANDOFF_SRAM_LIBS)
HANDOFF_FAST_LIBS := $(FAST_LIB) $(HANDOFF_SRAM_LIBS)

TYPICAL_LIB   := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
RULES_TYPICAL := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

corner_libs.ss_100C_1v60  := $(HANDOFF_SLOW_LIBS)
corner_libs.tt_025C_1v80  := $(TYPICAL_LIB) $(HANDOFF_SRAM_LIBS)
corner_libs.ff_n40C_1v95  := $(HANDOFF_FAST_LIBS)
corner_rules.ss_100C_1v60 := $(RULES_SLOW)
corner_rules.tt_025C_1v80 := $(RULES_TYPICAL)
corner_rules.ff_n40C_1v95 := $(RULES_FAST)

HANDOFF_VIEWS  := $(addprefix $(HANDOFF_OUT)/$(DESIGN),.lef .v .pg.v _func.sdc _shift.sdc _capture.sdc)
HANDOFF_MODELS := $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/$(DESIGN)_%.lib)
HANDOFF_SPEFS  := $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/$(DESIGN)_%.spef)
HANDOFF_CLOCK  := $(HANDOFF_OUT)/clock/clock_report.txt
MODEL_SDC      := $(HANDOFF_WORK)/func_model.sdc

# ------------------------------------------------------------------
# Scripts of the level
# ------------------------------------------------------------------

# The sessions read the level's scripts from a folder of the hand-off's
# own, laid out as the stages' folder is, so that a hand-off from a
# frozen copy writes nothing into the level's build
$(HANDOFF_SCRIPTS)/%.tcl: flow/$(LEVEL)/%.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SCRIPTS)/%.tcl: flow/%.tcl
	@mkdir -p $(@D)
	cp $< $@

handoff_scripts = $(foreach name,$(1),$(HANDOFF_SCRIPTS)/$(name).tcl)

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

HANDOFF_ENV = FLOW_DIR=$(abspath $(HANDOFF_SCRIPTS)) \
              SLOW_LIBS="$(HANDOFF_SLOW_LIBS)" FAST_LIBS="$(HANDOFF_FAST_LIBS)"

# $(1) log name, $(2) settings, $(3) script
define handoff_session
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_DB=$(HANDOFF_DB) $(2) \
	    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(HANDOFF_WORK)/$(1).log $(3) > /dev/null 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
	@if grep -E "STA-0473|\] (port|pin|cell|net|clock|instance|lib cell) '.*' not found" $(HANDOFF_WORK)/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# $(1) abstract, $(2) model, $(3) log
HANDOFF_CHECK = mkdir -p $(dir $(3)) && \
    CHECK_LEF=$(1) CHECK_LIB=$(2) $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
    flow/handoff_check.tcl > $(3) 2>&1; status=$$?; grep "^handoff:" $(3) || tail -5 $(3); exit $$status

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

handoff: $(HANDOFF_OUT)/$(DESIGN).odb $(HANDOFF_OUT)/$(DESIGN).gds $(HANDOFF_VIEWS) \
         $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_CLOCK)
	@for corner in $(HANDOFF_CORNERS); do \
	    ($(call HANDOFF_CHECK,$(HANDOFF_OUT)/$(DESIGN).lef,$(HANDOFF_OUT)/$(DESIGN)_$$corner.lib,$(HANDOFF_WORK)/check_$$corner.log)) \
	    || exit 1; \
	done

$(HANDOFF_OUT)/$(DESIGN).odb: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/$(DESIGN).gds: $(HANDOFF_GDS_IN)
	@mkdir -p $(@D)
	cp $< $@

# Capture is one of the level's own modes, so all three constraint
# files come from one session
$(HANDOFF_VIEWS) &: $(HANDOFF_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(HANDOFF_SLOW_LIBS) $(HANDOFF_FAST_LIBS) \
                    $(call handoff_scripts,handoff_views corners shift)
	$(call handoff_session,views,,$(HANDOFF_SCRIPTS)/handoff_views.tcl)

# A driving cell on the clock ports would be counted into every arc
# of the models
$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell ' $< > $@

# Each corner in a session of its own
$(HANDOFF_OUT)/$(DESIGN)_%.lib $(HANDOFF_OUT)/$(DESIGN)_%.spef: $(HANDOFF_DB) $(MODEL_SDC) $(HANDOFF_SLOW_LIBS) \
        $(HANDOFF_FAST_LIBS) $(TYPICAL_LIB) $(RULES_SLOW) $(RULES_TYPICAL) $(RULES_FAST) flow/handoff.tcl
	$(call handoff_session,corner_$*,HANDOFF_CORNER=$* HANDOFF_LIBS="$(corner_libs.$*)" \
	    HANDOFF_RULES=$(corner_rules.$*) HANDOFF_SDC=$(MODEL_SDC),flow/handoff.tcl)

# The clock report of the checks, with the level's settings, on the
# routed database with the slow and fast parasitics. Its verdict is
# printed and does not stop the hand-off, but a report that was not
# written does.
$(HANDOFF_CLOCK): CLOCK_SPEF = slow=$(HANDOFF_OUT)/$(DESIGN)_ss_100C_1v60.spef fast=$(HANDOFF_OUT)/$(DESIGN)_ff_n40C_1v95.spef
$(HANDOFF_CLOCK): $(HANDOFF_DB) $(HANDOFF_OUT)/$(DESIGN)_ss_100C_1v60.spef $(HANDOFF_OUT)/$(DESIGN)_ff_n40C_1v95.spef \
                  $(HANDOFF_SRAM_LIBS) scripts/clock_report.tcl $(call handoff_scripts,settings corners rc)
	@(export $(HANDOFF_ENV); $(call CLOCK_REPORT,$(HANDOFF_DB),$(@D))) > /dev/null || grep -q "^clock report: FAIL" $@
	@grep "^clock report:" $@

# ------------------------------------------------------------------
# Broken views
# ------------------------------------------------------------------

# A signal pin moved off the die edge, a supply pin on met4 and a
# model cut short must each be refused
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-fails: $(HANDOFF_OUT)/$(DESIGN).lef $(HANDOFF_OUT)/$(DESIGN)_tt_025C_1v80.lib
	@mkdir -p $(HANDOFF_CASES)
	sed -e '/^  PIN cfg_ack$$/,/^  END cfg_ack$$/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) [0-9.]* ;/RECT  \1 5 \2 6 ;/' \
	    $(HANDOFF_OUT)/$(DESIGN).lef > $(HANDOFF_CASES)/pin_inside.lef
	sed -e '/^  PIN VSS$$/,/^  END VSS$$/s/LAYER met5 ;/LAYER met4 ;/' \
	    $(HANDOFF_OUT)/$(DESIGN).lef > $(HANDOFF_CASES)/supply_met4.lef
	head -c 200000 $(HANDOFF_OUT)/$(DESIGN)_tt_025C_1v80.lib > $(HANDOFF_CASES)/cut.lib
	@for case in pin_inside supply_met4; do \
	    if cmp -s $(HANDOFF_OUT)/$(DESIGN).lef $(HANDOFF_CASES)/$$case.lef; then echo "$$case: the edit changed nothing"; exit 1; fi; \
	done
	@if ($(call HANDOFF_CHECK,$(HANDOFF_CASES)/pin_inside.lef,$(HANDOFF_OUT)/$(DESIGN)_tt_025C_1v80.lib,$(HANDOFF_CASES)/pin_inside.log)); then \
	    echo "handoff check passed a pin inside the die"; exit 1; fi
	@grep -q "cfg_ack lies inside the die" $(HANDOFF_CASES)/pin_inside.log
	@if ($(call HANDOFF_CHECK,$(HANDOFF_CASES)/supply_met4.lef,$(HANDOFF_OUT)/$(DESIGN)_tt_025C_1v80.lib,$(HANDOFF_CASES)/supply_met4.log)); then \
	    echo "handoff check passed a supply pin on met4"; exit 1; fi
	@grep -q "VSS has [0-9]* shapes on met4" $(HANDOFF_CASES)/supply_met4.log
	@if ($(call HANDOFF_CHECK,$(HANDOFF_OUT)/$(DESIGN).lef,$(HANDOFF_CASES)/cut.lib,$(HANDOFF_CASES)/cut.log)); then \
	    echo "handoff check passed a model cut short"; exit 1; fi
	@grep -q "ERROR.*cut.lib line" $(HANDOFF_CASES)/cut.log
	@echo "handoff check refused the moved pin, the met4 supply and the cut model"

# ------------------------------------------------------------------
# Models against the block
# ------------------------------------------------------------------

COMPARE_DIR    := $(HANDOFF_WORK)/compare
COMPARE_TABLES := $(HANDOFF_CORNERS:%=$(COMPARE_DIR)/compare_%.txt)

compare-views: $(COMPARE_TABLES)
	@cat $^

# $(1) side, for the corner of the target
define compare_session
	COMPARE_SIDE=$(1) COMPARE_CORNER=$* COMPARE_LIBS="$(corner_libs.$*)" COMPARE_WORK=$(COMPARE_DIR) \
	COMPARE_DB=$(HANDOFF_DB) COMPARE_SPEF=$(HANDOFF_OUT)/$(DESIGN)_$*.spef COMPARE_SDC=$(MODEL_SDC) \
	COMPARE_MODEL=$(HANDOFF_OUT)/$(DESIGN)_$*.lib \
	    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(COMPARE_DIR)/$(1)_$*.log scripts/compare_views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/$(1)_$*.log; exit 1; }
endef

$(COMPARE_DIR)/compare_%.txt: $(HANDOFF_OUT)/$(DESIGN)_%.lib $(HANDOFF_OUT)/$(DESIGN)_%.spef $(MODEL_SDC) \
                              scripts/compare_views.tcl
	@mkdir -p $(@D)
	$(call compare_session,block)
	$(call compare_session,model)
