# ------------------------------------------------------------------
# eco.mk: the capture ECO on a copy of the released block
# ------------------------------------------------------------------

# The released routed database and its parasitics (the flow's eco
# stage) are copied into their own folder, and eco/capture.tcl times
# capture beside the other two modes and closes it there. Nothing of
# the released build is written.

ECO_SETUP := $(ECO_BUILD)/start/$(DESIGN).odb $(ECO_BUILD)/start/slow.spef $(ECO_BUILD)/start/fast.spef

$(ECO_SETUP) &: $(FINAL) $(FINAL_SPEF)
	@mkdir -p $(ECO_BUILD)/start
	cp $(FINAL) $(BUILD)/eco/slow.spef $(BUILD)/eco/fast.spef $(ECO_BUILD)/start/

$(ECO_SUMS)/capture.sum: $(ECO_SETUP) $(LATE_STAGE) $(CAPTURE_SDC) $(RULES_SLOW) $(RULES_FAST) \
                         eco/capture.tcl eco/capture_mode.tcl FORCE
	$(call content_sum,$(CAPTURE_HOLD_MARGIN))

# CAPTURE_HOLD_MARGIN, empty by default, gives the repair another hold
# margin than the script's own, for a trial with ECO_BUILD elsewhere
CAPTURE_HOLD_MARGIN ?=

# $(1) folder, $(2) 1 to repair or 0 for the figures only
define capture_session
	@mkdir -p $(1)
	STAGE_DIR=$(1) ECO_REPAIR=$(2) CAPTURE_HOLD_MARGIN=$(CAPTURE_HOLD_MARGIN) ECO_START=$(ECO_BUILD)/start/$(DESIGN).odb \
	ECO_SPEF_SLOW=$(ECO_BUILD)/start/slow.spef ECO_SPEF_FAST=$(ECO_BUILD)/start/fast.spef \
	    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(1)/capture.log eco/capture.tcl > /dev/null 2>&1 \
	    || { tail -20 $(1)/capture.log; exit 1; }
	@if grep -E "STA-0473|\] (port|pin|cell|net|clock|instance|lib cell) '.*' not found" $(1)/capture.log; then \
	    echo "capture: a constraint matches nothing"; exit 1; fi
	@grep -h "^capture:" $(1)/capture.log
endef

$(ECO_BUILD)/before/before.rpt: $(ECO_SUMS)/capture.sum
	$(call capture_session,$(ECO_BUILD)/before,0)
	@cat $@

$(ECO_DB) $(ECO_DEF) $(ECO_V) $(ECO_SPEF) &: $(ECO_SUMS)/capture.sum
	$(call capture_session,$(ECO_BUILD)/eco,1)
	@cat $(ECO_BUILD)/eco/after.rpt

# ------------------------------------------------------------------
# Own checks on the ECO's layout
# ------------------------------------------------------------------

# The clock report and the scan shift simulation of checks.mk, on the
# ECO's database, parasitics and netlist, in a folder of their own
capture-checks: $(ECO_DB) $(ECO_V)
	@status=0; \
	$(MAKE) --no-print-directory clock-report scan-shift CHECKS_DIR=$(ECO_BUILD)/checks \
	    CLOCK_DB=$(ECO_DB) CLOCK_SPEF="slow=$(ECO_BUILD)/eco/slow.spef fast=$(ECO_BUILD)/eco/fast.spef" \
	    SCAN_NETLIST=$(ECO_V) || status=1; \
	$(CHECK_FLOORPLAN) --only utilization $(ECO_DEF) || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Hand-off of the ECO's database
# ------------------------------------------------------------------

$(HANDOFF)/$(DESIGN)_capture.sdc: $(ROUTED_IN) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(SLOW_LIBS) $(FAST_LIBS) \
                                  eco/handoff_capture.tcl eco/capture_mode.tcl flow/corners.tcl flow/shift.tcl
	$(call handoff_session,capture,,eco/handoff_capture.tcl)
