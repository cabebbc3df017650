# ------------------------------------------------------------------
# correlate.mk: one database timed with chosen parasitics
# ------------------------------------------------------------------

# Worst slack of every scene and the ten worst clock slews, with the
# parasitics that CORRELATE_PARASITICS names: db (extraction with the
# database's own layer values), rc (the level's layer values set again
# first) or spef (CORRELATE_SPEF_SLOW and CORRELATE_SPEF_FAST, such as
# the sign-off command's). The script is the derivative's.
.PHONY: correlate

CORRELATE_DB         ?= $(BUILD)/eco/$(DESIGN).odb
CORRELATE_PARASITICS ?= db
CORRELATE_OUT        ?= $(BUILD)/correlate/$(CORRELATE_PARASITICS)

correlate: $(LEVEL_SCRIPTS)
	@mkdir -p $(CORRELATE_OUT)
	CORRELATE_DB=$(CORRELATE_DB) CORRELATE_PARASITICS=$(CORRELATE_PARASITICS) CORRELATE_OUT=$(CORRELATE_OUT) \
	CORRELATE_SPEF_SLOW=$(CORRELATE_SPEF_SLOW) CORRELATE_SPEF_FAST=$(CORRELATE_SPEF_FAST) \
	    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) -log $(CORRELATE_OUT)/correlate.log \
	    $(FLOW_DIR)/correlate.tcl > /dev/null 2>&1 || { tail -20 $(CORRELATE_OUT)/correlate.log; exit 1; }
	@cat $(CORRELATE_OUT)/correlation.txt
