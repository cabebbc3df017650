# ------------------------------------------------------------------
# spares.mk: release 1.3, spare cells and their tie cells added to
# release 1.2's routed database
# ------------------------------------------------------------------

# Release 1.3's RTL, design file and netlist are release 1.2's. The
# spare stage (eco/spares/spares.tcl) reads a copy of release 1.2's
# final database, built first by release 1.2's own targets where it is
# missing, and writes into its own build folder. Nothing of release
# 1.1's or release 1.2's build is written.

SPARES_BUILD := build/spares
SPARES_PLAN  := eco/spares/plan.toml
SPARES_TCL   := $(SPARES_BUILD)/plan/plan.tcl
SPARES_PROTECT := $(SPARES_BUILD)/plan/protected.tcl
SPARES_START := $(SPARES_BUILD)/start
SPARES_SUMS  := $(SPARES_BUILD)/sums
SPARES_DB    := $(SPARES_BUILD)/eco/$(DESIGN).odb
SPARES_DEF   := $(SPARES_BUILD)/eco/$(DESIGN).def
SPARES_V     := $(SPARES_BUILD)/eco/$(DESIGN).v
SPARES_SPEF  := $(SPARES_BUILD)/eco/slow.spef $(SPARES_BUILD)/eco/fast.spef
SPARES_GDS   := $(SPARES_BUILD)/final/$(DESIGN).gds
SPARES_NETS  := $(SPARES_BUILD)/eco/nets.rpt
SPARES_GROUPS := $(SPARES_BUILD)/eco/groups.rpt

.PHONY: spares spares-gds spares-nets spare-check spare-check-fails spare-budget spares-checks spares-scan \
        spares-scan-fails spares-reset-x spares-function spares-handoff spares-compare spares-picture \
        ci-spares-eco signoff-spares

spares: $(SPARES_DB)
spares-gds: $(SPARES_GDS)
spares-nets: $(SPARES_NETS)

# The plan's settings for the stage
$(SPARES_TCL): $(SPARES_PLAN) scripts/spare_plan.py
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py $(SPARES_PLAN) --output $@

# The nets of the worst paths through each port and of each path group
# in func, from release 1.2's database, and their met1 wiring with that
# of every clock net, which the spares keep clear of
SPARES_PATH_NETS := $(SPARES_BUILD)/plan/path_nets.txt

$(SPARES_SUMS)/paths.sum: $(SPARES_START)/$(DESIGN).odb $(SPARES_START)/slow.spef $(SPARES_START)/fast.spef \
                          $(LATE_STAGE) eco/spares/paths.tcl FORCE
	$(call content_sum,)

$(SPARES_PATH_NETS): $(SPARES_SUMS)/paths.sum
	@mkdir -p $(@D)
	PATH_NETS=$@ ECO_START=$(SPARES_START)/$(DESIGN).odb \
	ECO_SPEF_SLOW=$(SPARES_START)/slow.spef ECO_SPEF_FAST=$(SPARES_START)/fast.spef \
	    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(@D)/paths.log eco/spares/paths.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/paths.log; exit 1; }
	@grep -h "^paths:" $(@D)/paths.log

$(SPARES_PROTECT): $(WEST_DEF) $(SPARES_PATH_NETS) scripts/protect_wires.py
	@mkdir -p $(@D)
	python3 scripts/protect_wires.py --def $(WEST_DEF) --nets $(SPARES_PATH_NETS) --output $@

# Release 1.2's final database and parasitics, copied
$(SPARES_START)/$(DESIGN).odb $(SPARES_START)/slow.spef $(SPARES_START)/fast.spef &: $(WEST_DB) $(WEST_SPEF)
	@mkdir -p $(SPARES_START)
	cp $(WEST_DB) $(WEST_BUILD)/eco/slow.spef $(WEST_BUILD)/eco/fast.spef $(SPARES_START)/

$(SPARES_SUMS)/spares.sum: $(SPARES_START)/$(DESIGN).odb $(SPARES_START)/slow.spef $(SPARES_START)/fast.spef \
                           $(SPARES_TCL) $(SPARES_PROTECT) $(LATE_STAGE) $(CAPTURE_SDC) $(RULES_SLOW) $(RULES_FAST) \
                           eco/spares/spares.tcl eco/spares/keep.tcl eco/spares/figures.tcl \
                           eco/west/figures.tcl eco/capture_mode.tcl FORCE
	$(call content_sum,)

$(SPARES_DB) $(SPARES_DEF) $(SPARES_V) $(SPARES_SPEF) $(SPARES_GROUPS) &: $(SPARES_SUMS)/spares.sum
	@mkdir -p $(SPARES_BUILD)/eco
	STAGE_DIR=$(SPARES_BUILD)/eco WEST_DIR=$(CURDIR)/eco/west SPARES_DIR=$(CURDIR)/eco/spares \
	SPARE_PLAN=$(SPARES_TCL) SPARE_PROTECT=$(SPARES_PROTECT) ECO_START=$(SPARES_START)/$(DESIGN).odb \
	ECO_SPEF_SLOW=$(SPARES_START)/slow.spef ECO_SPEF_FAST=$(SPARES_START)/fast.spef \
	    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(SPARES_BUILD)/eco/spares.log eco/spares/spares.tcl > /dev/null 2>&1 \
	    || { tail -20 $(SPARES_BUILD)/eco/spares.log; exit 1; }
	@if grep -E "STA-0473|\] (port|pin|cell|net|clock|instance|lib cell) '.*' not found" $(SPARES_BUILD)/eco/spares.log; then \
	    echo "spares: a constraint matches nothing"; exit 1; fi
	@grep -h "^spares:" $(SPARES_BUILD)/eco/spares.log

$(SPARES_GDS): $(SPARES_DEF) $(SRAM_LEFS) flow/gds.py $(PLATFORM_DIR)/sky130hd.lyt
	$(call gds_merge,$(SPARES_DEF),$@)

# Nets of release 1.2's DEF and of release 1.3's: added, removed, with
# other pins, and with the same pins but other wires
$(SPARES_NETS): $(WEST_DEF) $(SPARES_DEF) scripts/def_nets.py
	python3 scripts/def_nets.py --start $(WEST_DEF) --final $(SPARES_DEF) --report $@

# ------------------------------------------------------------------
# The spare plan's budget and the spare check
# ------------------------------------------------------------------

# The detour table of the specification (section 17), generated from
# the slow and fast Liberty and the routing layers' RC of flow/rc.tcl
# (met2 and met3: their mean capacitance, their mean resistance)
SPARE_KINDS := a22o_1 inv_4 buf_4 buf_2 nand2_1 nor2_1 a21oi_1 o21ai_1 mux2_1 xor2_1 dlygate4sd3_1
SPARE_BUDGET_RST := doc/release_1_3/spare_budget.rst

spare-budget: $(SPARE_BUDGET_RST)

$(SPARE_BUDGET_RST): scripts/spare_budget.py $(SLOW_LIB) $(FAST_LIB)
	@mkdir -p $(@D)
	python3 scripts/spare_budget.py --slow $(SLOW_LIB) --fast $(FAST_LIB) \
	    --wire-c 2.667e-4 --wire-r 4.742e-4 --wire-c-fast 1.955e-4 --budget 0.5 \
	    --distance 25 --distance 50 --distance 75 --distance 100 --distance 125 \
	    $(foreach kind,$(SPARE_KINDS),--spare sky130_fd_sc_hd__$(kind)) \
	    --hold sky130_fd_sc_hd__dlygate4sd3_1 --hold sky130_fd_sc_hd__buf_4 --hold sky130_fd_sc_hd__buf_2 \
	    --rst $@; test -s $@

SPARE_CHECK = python3 scripts/spare_check.py --plan $(SPARES_PLAN) --lef $(CELL_LEF) \
              $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --protected $(SPARES_PROTECT)

spare-check: $(SPARES_DEF) $(SPARES_GROUPS) $(SRAM_LEFS) $(SPARES_PROTECT)
	$(SPARE_CHECK) --def $(SPARES_DEF) --groups $(SPARES_GROUPS)

# A DEF with one spare input cut from its tie, one spare output put on
# a net, and a group's NAND gates taken out must be refused on each
SPARE_CASE := $(SPARES_BUILD)/cases

spare-check-fails: $(SPARES_DEF) $(SPARES_GROUPS) $(SRAM_LEFS) $(SPARES_PROTECT) tests/cases/spare_tie_cut.sed
	@mkdir -p $(SPARE_CASE)
	sed -f tests/cases/spare_tie_cut.sed $(SPARES_DEF) > $(SPARE_CASE)/spare_tie_cut.def
	@if cmp -s $(SPARES_DEF) $(SPARE_CASE)/spare_tie_cut.def; then echo "spare_tie_cut.sed changed nothing"; exit 1; fi
	@if $(SPARE_CHECK) --def $(SPARE_CASE)/spare_tie_cut.def --groups $(SPARES_GROUPS) \
	        > $(SPARE_CASE)/spare_check.log 2>&1; then \
	    cat $(SPARE_CASE)/spare_check.log; echo "spare check passed a cut tie"; exit 1; fi
	@grep -A1 "FAIL groups" $(SPARE_CASE)/spare_check.log
	@grep -A1 "FAIL ties" $(SPARE_CASE)/spare_check.log
	@grep -A1 "FAIL outputs" $(SPARE_CASE)/spare_check.log
	@echo "spare check refused the missing gates, the cut tie and the driven output"

# ------------------------------------------------------------------
# Own checks on release 1.3's layout
# ------------------------------------------------------------------

# The clock report on release 1.3's and on release 1.2's database, each
# region side by side; the scan shift with the spare flops counted
# apart; the four-state reset on the 1.2 RTL; placement, utilization
# and the spare check. The reset simulation takes the RTL files by its
# own rule, as in west.mk: RTL must not go on the command line of a
# recursive make.
SPARES_CHECKS := $(SPARES_BUILD)/checks

spares-checks: $(SPARES_DB) $(SPARES_V) $(WEST_DB)
	@status=0; \
	$(MAKE) --no-print-directory clock-report scan-shift CHECKS_DIR=$(SPARES_CHECKS) \
	    CLOCK_DB=$(SPARES_DB) CLOCK_SPEF="slow=$(SPARES_BUILD)/eco/slow.spef fast=$(SPARES_BUILD)/eco/fast.spef" \
	    SCAN_NETLIST=$(SPARES_V) || status=1; \
	$(MAKE) --no-print-directory clock-report CHECKS_DIR=$(SPARES_CHECKS)/release_1.2 \
	    CLOCK_DB=$(WEST_DB) CLOCK_SPEF="slow=$(WEST_BUILD)/eco/slow.spef fast=$(WEST_BUILD)/eco/fast.spef" \
	    > $(SPARES_CHECKS)/release_1.2.log 2>&1 || { tail -5 $(SPARES_CHECKS)/release_1.2.log; status=1; }; \
	python3 scripts/clock_compare.py $(SPARES_CHECKS)/release_1.2/clock/clock_report.txt \
	    $(SPARES_CHECKS)/clock/clock_report.txt || status=1; \
	$(MAKE) --no-print-directory spares-reset-x || status=1; \
	$(CHECK_FLOORPLAN) --only placement --only utilization $(SPARES_DEF) || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	exit $$status

spares-reset-x: $(WEST_RTL)
	@$(call RESET_X,$(WEST_RTL),$(SPARES_CHECKS)/reset_x/reset_x.log); status=$$?; \
	    grep "reset_x" $(SPARES_CHECKS)/reset_x/reset_x.log; exit $$status

# The scan shift must fail once a spare flop stands under a functional
# name outside the chains
spares-scan-fails: $(SPARES_V) tests/cases/scan_spare_renamed.sed
	@mkdir -p $(SPARE_CASE)
	sed -f tests/cases/scan_spare_renamed.sed $(SPARES_V) > $(SPARE_CASE)/scan_spare_renamed.v
	@if cmp -s $(SPARES_V) $(SPARE_CASE)/scan_spare_renamed.v; then echo "scan_spare_renamed.sed changed nothing"; exit 1; fi
	@if $(call SCAN_SHIFT,$(SPARE_CASE)/scan_spare_renamed.v,$(SPARE_CASE)/scan_shift.log); then \
	    echo "scan shift passed a flop outside the chains"; exit 1; fi
	@grep "chains hold" $(SPARE_CASE)/scan_shift.log
	@echo "scan shift found the flop outside the chains"

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

# Release 1.3's views by the release's own rules, from its database and
# GDS into its own folder, and each corner's port model compared with
# release 1.2's within the tolerance of the spare plan, which was
# written before the comparison was first run
SPARES_HANDOFF := $(SPARES_BUILD)/handoff
SPARES_MODEL_TOLERANCE_PS := $(shell python3 -c "import tomllib; print(tomllib.load(open('$(SPARES_PLAN)', 'rb'))['handoff']['model_tolerance_ps'])")

spares-handoff: $(SPARES_DB) $(SPARES_GDS)
	$(MAKE) --no-print-directory handoff HANDOFF=$(SPARES_HANDOFF) HANDOFF_WORK=$(SPARES_BUILD)/handoff_work \
	    ROUTED_IN=$(SPARES_DB) GDS_IN=$(SPARES_GDS)

spares-compare: spares-handoff west-handoff
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/compare_models.py --tolerance-ps $(SPARES_MODEL_TOLERANCE_PS) \
	        --before $(WEST_HANDOFF)/$(DESIGN)_$$corner.lib --after $(SPARES_HANDOFF)/$(DESIGN)_$$corner.lib \
	        > $(SPARES_HANDOFF)/compare_$$corner.txt || status=1; \
	    cat $(SPARES_HANDOFF)/compare_$$corner.txt; \
	done; \
	exit $$status

# The picture of the spares over the block
SPARES_PICTURE := doc/release_1_3/spares.svg

spares-picture: $(SPARES_PICTURE)

$(SPARES_PICTURE): $(SPARES_DEF) $(SPARES_GROUPS) scripts/spare_picture.py $(SPARES_PLAN)
	@mkdir -p $(@D)
	python3 scripts/spare_picture.py --plan $(SPARES_PLAN) --def $(SPARES_DEF) --groups $(SPARES_GROUPS) \
	    --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --output $@

# ------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------

# The spare stage on release 1.2's database, the spare check and its
# refusal of a bad layout, the scan rule's refusal of a flop outside
# the chains, and the sign-off command's equivalence of release 1.3's
# netlist with the resynthesized 1.2 RTL
SPARES_EQUIV_OUT ?= build/signoff/spares_equiv

ci-spares-eco: $(SPARES_DB) spare-check spare-check-fails spares-scan-fails
	signoff run signoff/$(DESIGN)_spares.toml --only equiv --out $(SPARES_EQUIV_OUT) -j $(THREADS)

# From a clean checkout: release 1.1's database and its inputs held to
# the release's sums, release 1.2's ECO, the spare stage and its GDS,
# the sign-off command, and the own checks on the layout
signoff-spares:
	@status=0; \
	$(MAKE) release-check || status=1; \
	$(MAKE) west west-gds spares-gds spares-nets || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/$(DESIGN)_spares.toml --out build/signoff/$(DESIGN)_spares -j $(THREADS) $(SPARES_SIGNOFF_FLAGS) \
	    > build/signoff/$(DESIGN)_spares.out 2>&1 || status=1; \
	cat build/signoff/$(DESIGN)_spares.out; \
	$(MAKE) spares-checks || status=1; \
	exit $$status
