# ------------------------------------------------------------------
# checks.mk: clock report, scan shift and reset checks
# ------------------------------------------------------------------

CHECKS_DIR  := build/checks
CELL_MODELS ?= $(KIT)/libs.ref/sky130_fd_sc_hd/verilog
CELL_SIM    := -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v

.PHONY: checks checks-fails clock-report clock-report-trial clock-report-fails \
        scan-shift scan-shift-fails reset-x reset-x-fails fifo-reset fifo-reset-fails \
        reset-domains reset-domains-fails power-up power-up-fails

checks: clock-report scan-shift reset-x fifo-reset reset-domains
checks-fails: clock-report-fails scan-shift-fails reset-x-fails fifo-reset-fails reset-domains-fails

# ------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------

CLOCK_DB     ?= $(FINAL)
CLOCK_SPEF   ?= slow=$(BUILD)/eco/slow.spef fast=$(BUILD)/eco/fast.spef
CLOCK_PLACED ?= $(PLACED)
TRIAL_DB     := $(CHECKS_DIR)/trial/$(DESIGN).odb
CASES_DIR    := $(CHECKS_DIR)/cases

# $(1) database, $(2) report folder. The report is printed whatever the
# verdict, and the status is the script's own.
CLOCK_REPORT = mkdir -p $(2) && rm -f $(2)/clock_report.txt && \
    CLOCK_DB=$(1) CLOCK_OUT=$(2) CLOCK_SPEF="$(CLOCK_SPEF)" \
    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
    scripts/clock_report.tcl > $(2)/clock_report.log 2>&1; status=$$?; \
    if [ -f $(2)/clock_report.txt ]; then cat $(2)/clock_report.txt; else tail -20 $(2)/clock_report.log; fi; \
    exit $$status

clock-report: $(CLOCK_DB) $(SRAM_LIBS)
	@$(call CLOCK_REPORT,$(CLOCK_DB),$(CHECKS_DIR)/clock)

# A quick tree on a copy of the placed block, so that the report can
# run before the flow's own tree exists
$(TRIAL_DB): $(CLOCK_PLACED) $(SRAM_LIBS) scripts/clock_tree_trial.tcl flow/corners.tcl flow/rc.tcl
	@mkdir -p $(@D)
	TRIAL_IN=$(CLOCK_PLACED) TRIAL_OUT=$@ \
	    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(@D)/trial.log scripts/clock_tree_trial.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/trial.log; exit 1; }

clock-report-trial: $(TRIAL_DB)
	@$(call CLOCK_REPORT,$(TRIAL_DB),$(CHECKS_DIR)/trial/report)

# The placed block has ideal clocks and must fail unmeasured, and a G4
# flop moved onto the ungated clock must be named
clock-report-fails: $(CLOCK_PLACED) $(TRIAL_DB) tests/cases/clock_flop_ungated.tcl
	@if ($(call CLOCK_REPORT,$(CLOCK_PLACED),$(CASES_DIR)/placed)) > /dev/null; then \
	    echo "clock report passed a block without a clock tree"; exit 1; fi
	@grep "no clock tree" $(CASES_DIR)/placed/clock_report.txt
	CASE_IN=$(TRIAL_DB) CASE_OUT=$(CASES_DIR)/clock_flop_ungated.odb \
	    $(LAYOUT) -no_init -no_splash -exit tests/cases/clock_flop_ungated.tcl \
	    > $(CASES_DIR)/clock_flop_ungated.log 2>&1 \
	    || { tail -20 $(CASES_DIR)/clock_flop_ungated.log; exit 1; }
	@if ($(call CLOCK_REPORT,$(CASES_DIR)/clock_flop_ungated.odb,$(CASES_DIR)/clock_flop_ungated)) > /dev/null; then \
	    echo "clock report passed a G4 flop on the ungated clock"; exit 1; fi
	@grep "u_tracking.*clocked in IF" $(CASES_DIR)/clock_flop_ungated/clock_report.txt
	@echo "clock report refused the block without a tree and the moved flop"

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

SCAN_NETLIST ?= $(FINAL_V)
SCAN_CUT     := $(CHECKS_DIR)/scan_cut/$(DESIGN).v

# $(1) netlist, $(2) log. Every scan flop of the netlist must sit on
# one of the chains, but the spare flops of release 1.3: they carry the
# spare plan's name prefix (eco/spares/plan.toml), have their clock
# tied low and are on no chain by rule, so they are counted apart. Any
# other scan flop outside a chain still makes the chains' total differ
# from the count.
SPARE_PREFIX ?= spare_
SCAN_FLOP    := ^ *sky130_fd_sc_hd__s\(e\)\{0,1\}df[^ ]*
SCAN_SHIFT = mkdir -p $(dir $(2)) && \
    spare_flops=$$(grep -c '$(SCAN_FLOP) $(SPARE_PREFIX)' $(1)); \
    echo "scan_shift: $$spare_flops spare flops ($(SPARE_PREFIX)*) counted apart, on no chain by rule" > $(2); \
    $(SIMULATOR) sim --top scan_shift_tb --threads $(THREADS) \
    tests/scan_shift_tb.sv $(1) sim/*.v -nospecify $(CELL_SIM) \
    +scan_flops=$$(grep '$(SCAN_FLOP) ' $(1) | grep -vc '$(SCAN_FLOP) $(SPARE_PREFIX)') >> $(2) 2>&1

scan-shift: $(SCAN_NETLIST)
	@$(call SCAN_SHIFT,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_shift/shift.log); status=$$?; \
	    grep "scan_shift" $(CHECKS_DIR)/scan_shift/shift.log; exit $$status

# Chain 3 with the SCD of its first flop cut must be reported broken
scan-shift-fails: $(SCAN_NETLIST) tests/cases/scan_chain_cut.sed
	@mkdir -p $(dir $(SCAN_CUT))
	sed -f tests/cases/scan_chain_cut.sed $(SCAN_NETLIST) > $(SCAN_CUT)
	@if cmp -s $(SCAN_NETLIST) $(SCAN_CUT); then echo "scan_chain_cut.sed changed nothing"; exit 1; fi
	@if $(call SCAN_SHIFT,$(SCAN_CUT),$(CHECKS_DIR)/scan_cut/shift.log); then \
	    echo "scan shift passed a cut chain"; exit 1; fi
	@grep "chain 3 broken" $(CHECKS_DIR)/scan_cut/shift.log
	@echo "scan shift found the cut chain"

# ------------------------------------------------------------------
# Reset from an unknown state
# ------------------------------------------------------------------

RESET_CASE := $(CHECKS_DIR)/reset_x_case

# $(1) RTL files, $(2) log
RESET_X = mkdir -p $(dir $(2)) && \
    $(SIMULATOR) sim --top reset_x_tb -G LANES=$(LANES) --threads $(THREADS) \
    tests/reset_x_tb.sv $(1) sim/*.v $(CELL_SIM) > $(2) 2>&1

reset-x: $(RTL)
	@$(call RESET_X,$(RTL),$(CHECKS_DIR)/reset_x/reset_x.log); status=$$?; \
	    grep "reset_x" $(CHECKS_DIR)/reset_x/reset_x.log; exit $$status

# cfg_ack without its reset must be seen unknown
reset-x-fails: $(RTL) tests/cases/reset_x_cfg_ack.patch
	rm -rf $(RESET_CASE) && mkdir -p $(RESET_CASE)
	cp -r rtl $(RESET_CASE)/rtl
	patch -s -d $(RESET_CASE) -p1 < tests/cases/reset_x_cfg_ack.patch
	@if $(call RESET_X,$(addprefix $(RESET_CASE)/,$(RTL)),$(RESET_CASE)/reset_x.log); then \
	    echo "reset check passed cfg_ack without a reset"; exit 1; fi
	@grep -m 3 "cfg_ack is X" $(RESET_CASE)/reset_x.log
	@echo "reset check found cfg_ack unknown"

# ------------------------------------------------------------------
# West port's valid flag at power-up
# ------------------------------------------------------------------

POWER_UP_CASE := $(CHECKS_DIR)/power_up_case

# $(1) RTL files, $(2) log
POWER_UP = mkdir -p $(dir $(2)) && \
    $(SIMULATOR) sim --top power_up_tb -G LANES=$(LANES) --threads $(THREADS) \
    tests/power_up_tb.sv $(1) sim/*.v $(CELL_SIM) > $(2) 2>&1

power-up: $(RTL) tests/power_up_tb.sv
	@$(call POWER_UP,$(RTL),$(CHECKS_DIR)/power_up/power_up.log); status=$$?; \
	    grep "power_up" $(CHECKS_DIR)/power_up/power_up.log; exit $$status

# The valid flag on the core reset alone must be seen high or unknown
# after the first edges of power-up
power-up-fails: $(RTL) tests/power_up_tb.sv tests/cases/west_valid_core_reset.patch
	rm -rf $(POWER_UP_CASE) && mkdir -p $(POWER_UP_CASE)
	cp -r rtl $(POWER_UP_CASE)/rtl
	patch -s -d $(POWER_UP_CASE) -p1 < tests/cases/west_valid_core_reset.patch
	@if $(call POWER_UP,$(addprefix $(POWER_UP_CASE)/,$(RTL)),$(POWER_UP_CASE)/power_up.log); then \
	    echo "power-up test passed the valid flag on the core reset alone"; exit 1; fi
	@grep -m 3 "power_up: frq_valid is" $(POWER_UP_CASE)/power_up.log
	@echo "power-up test found the valid flag set at power-up"

# ------------------------------------------------------------------
# Core reset across FIFO pushes
# ------------------------------------------------------------------

# The reset and output units of both levels, with a setup and hold
# window on the FIFO's clk_core side and a swept reset tree delay
FIFO_RESET_RTL   := rtl/msd_core_reset.sv rtl/msd_reset_sync.sv rtl/msd_reset_cross.sv rtl/msd_sync.sv \
                    rtl/msd_output.sv rtl/msd_async_fifo.sv rtl/msd_sram_1024x8.sv
FIFO_RESET_CASES := core_reset_async output_clear_async

# $(1) RTL files, $(2) log
FIFO_RESET = mkdir -p $(dir $(2)) && \
    $(SIMULATOR) sim --top fifo_core_reset_tb --threads $(THREADS) --seed $(SEED) \
    tests/fifo_core_reset_tb.sv $(1) sim/*.v $(CELL_SIM) > $(2) 2>&1

fifo-reset: $(FIFO_RESET_RTL) tests/fifo_core_reset_tb.sv
	@$(call FIFO_RESET,$(FIFO_RESET_RTL),$(CHECKS_DIR)/fifo_reset/fifo_reset.log); status=$$?; \
	    grep "fifo_core_reset" $(CHECKS_DIR)/fifo_reset/fifo_reset.log; exit $$status

# Each case must fail: a core reset asserted at once, and the second
# read stage and the soft ring's read data cleared by the reset tree
fifo-reset-fails: $(FIFO_RESET_RTL) tests/fifo_core_reset_tb.sv $(FIFO_RESET_CASES:%=tests/cases/%.patch)
	@for case in $(FIFO_RESET_CASES); do \
	    folder=$(CHECKS_DIR)/fifo_reset_cases/$$case; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl && \
	    patch -s -d $$folder -p1 < tests/cases/$$case.patch || exit 1; \
	    if $(call FIFO_RESET,$(addprefix $$folder/,$(FIFO_RESET_RTL)),$$folder/fifo_reset.log); then \
	        echo "FIFO reset test passed $$case.patch"; exit 1; fi; \
	    echo "$$case.patch:"; \
	    grep -m 3 "fifo_core_reset: FAIL at" $$folder/fifo_reset.log || exit 1; \
	    grep "swept across" $$folder/fifo_reset.log; \
	done
	@echo "FIFO reset test refused $(FIFO_RESET_CASES:%=%.patch)"

# ------------------------------------------------------------------
# Core reset boundary
# ------------------------------------------------------------------

# Flops the core reset clears must not reach flops on other resets,
# the clock gates' enables or the ports, but at synchronizers
RESET_DOMAINS = python3 scripts/reset_domains.py --liberty $(SLOW_LIB) \
    $(foreach lib,$(SRAM_LIBS),--liberty $(lib)) --crossings $(SIGNOFF_CONFIG)
RESET_DOMAINS_CASE := $(CHECKS_DIR)/reset_domains_case

reset-domains: $(NETLIST) $(SRAM_LIBS)
	@$(RESET_DOMAINS) $(NETLIST)

# The second read stage with its clear on the core reset again must be
# named at the FIFO's write pointer, and the west port's valid flag
# cleared by another reset than the rst_core_n port at the tracking unit
reset-domains-fails: $(NETLIST) $(SRAM_LIBS) tests/cases/reset_domains_clear.sed tests/cases/reset_domains_port.sed
	@mkdir -p $(RESET_DOMAINS_CASE)
	sed -f tests/cases/reset_domains_clear.sed $(NETLIST) > $(RESET_DOMAINS_CASE)/$(DESIGN).v
	@if cmp -s $(NETLIST) $(RESET_DOMAINS_CASE)/$(DESIGN).v; then \
	    echo "reset_domains_clear.sed changed nothing"; exit 1; fi
	@if $(RESET_DOMAINS) $(RESET_DOMAINS_CASE)/$(DESIGN).v > $(RESET_DOMAINS_CASE)/reset_domains.log 2>&1; then \
	    cat $(RESET_DOMAINS_CASE)/reset_domains.log; echo "reset domain check passed a boundary flop on the core reset"; exit 1; fi
	@grep "FAIL u_output.stage2_valid .* reaches D of u_output.u_fifo.write_binary" $(RESET_DOMAINS_CASE)/reset_domains.log
	@echo "reset domain check found the second read stage on the core reset"
	sed -f tests/cases/reset_domains_port.sed $(NETLIST) > $(RESET_DOMAINS_CASE)/$(DESIGN)_port.v
	@if cmp -s $(NETLIST) $(RESET_DOMAINS_CASE)/$(DESIGN)_port.v; then \
	    echo "reset_domains_port.sed changed nothing"; exit 1; fi
	@if $(RESET_DOMAINS) $(RESET_DOMAINS_CASE)/$(DESIGN)_port.v > $(RESET_DOMAINS_CASE)/reset_domains_port.log 2>&1; then \
	    cat $(RESET_DOMAINS_CASE)/reset_domains_port.log; echo "reset domain check passed the port's valid flag on another reset"; exit 1; fi
	@grep "FAIL u_tracking.* reaches D of u_west_if.frq_valid" $(RESET_DOMAINS_CASE)/reset_domains_port.log
	@echo "reset domain check found the west port's valid flag on another reset"
