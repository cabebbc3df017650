# ------------------------------------------------------------------
# growth.mk: cell area growth from the scan to the routed block
# ------------------------------------------------------------------

ifndef DESIGN
include flow/config.mk
DESIGN := $(DESIGN_NAME)
endif

BUILD   ?= build/flow
THREADS ?= 4
LAYOUT  ?= laypnr
PYTHON  ?= python3

GROWTH_STAGES ?= scan place cts groute route eco
GROWTH_DIR    := $(BUILD)/growth
GROWTH_DUMPS  := $(GROWTH_STAGES:%=$(GROWTH_DIR)/%.dump)
GROWTH_REPORT := $(BUILD)/report/growth.rpt

.PHONY: growth

growth: $(GROWTH_REPORT)

# The dump is written under a temporary name, so that a run that
# stops half way leaves no dump that make takes as done
$(GROWTH_DIR)/%.dump: $(BUILD)/%/$(DESIGN).odb flow/area_dump.tcl
	@mkdir -p $(@D)
	DB=$< OUT=$@.part $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(@D)/$*.log flow/area_dump.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/$*.log; rm -f $@.part; exit 1; }
	mv $@.part $@

$(GROWTH_REPORT): $(GROWTH_DUMPS) scripts/growth.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/growth.py $(GROWTH_DUMPS) > $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@
	@cat $@
