# ------------------------------------------------------------------
# levels.mk: layout stages of a level from its own scripts
# ------------------------------------------------------------------

# Replaces the stage call of tools.mk for a level, so that each stage
# runs the script of the level's folder, which is the level's own
# where it has one and the shared one otherwise
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	STAGE_DIR=$(BUILD)/$(1) BUILD_DIR=$(BUILD) \
	    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(BUILD)/$(1)/$(1).log $(FLOW_DIR)/$(1).tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	@if grep -E "STA-0473|\] (port|pin|cell|net|clock|instance|lib cell) '.*' not found" $(BUILD)/$(1)/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef
