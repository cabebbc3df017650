# ------------------------------------------------------------------
# spares.mk: spare cells and their tie cells on the routed block
# ------------------------------------------------------------------

# The spare stage (eco/spares/spares.tcl) reads a copy of the final
# database of the capture stage (tools/eco.mk), built first where it is
# missing, and writes into its own build folder. Nothing of the flow's
# or the capture stage's build is written.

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
        spares-scan-fails spares-function spares-handoff spares-start-handoff spares-compare spares-picture \
        ci-spares-eco signoff-spares

spares: $(SPARES_DB)
spares-gds: $(SPARES_GDS)
spares-nets: $(SPARES_NETS)

# The plan's settings for the stage
$(SPARES_TCL): $(SPARES_PLAN) scripts/spare_plan.py
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py $(SPARES_PLAN) --output $@

# The nets of the worst paths through each port and of each path group
# in func, from the start database, and their met1 wiring with that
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

$(SPARES_PROTECT): $(ECO_DEF) $(SPARES_PATH_NETS) scripts/protect_wires.py
	@mkdir -p $(@D)
	python3 scripts/protect_wires.py --def $(ECO_DEF) --nets $(SPARES_PATH_NETS) --output $@

# The capture stage's final database and parasitics, copied
$(SPARES_START)/$(DESIGN).odb $(SPARES_START)/slow.spef $(SPARES_START)/fast.spef &: $(ECO_DB) $(ECO_SPEF)
	@mkdir -p $(SPARES_START)
	cp $(ECO_DB) $(ECO_BUILD)/eco/slow.spef $(ECO_BUILD)/eco/fast.spef $(SPARES_START)/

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

# Nets of the start DEF and of the spare stage's: added, removed, with
# other pins, and with the same pins but other wires
$(SPARES_NETS): $(ECO_DEF) $(SPARES_DEF) scripts/def_nets.py
	python3 scripts/def_nets.py --start $(ECO_DEF) --final $(SPARES_DEF) --report $@

# ------------------------------------------------------------------
# The spare plan's budget and the spare check
# ------------------------------------------------------------------

# The detour table of the specification (section 17), generated from
# the slow and fast Liberty and the routing layers' RC of flow/rc.tcl
# (met2 and met3: their mean capacitance, their mean resistance)
SPARE_KINDS := a22o_1 inv_4 buf_4 buf_2 nand2_1 nor2_1 a21oi_1 o21ai_1 mux2_1 xor2_1 dlygate4sd3_1
SPARE_BUDGET_RST := doc/spares/spare_budget.rst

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
# Own checks on the layout with spares
# ------------------------------------------------------------------

# The clock report on the spare stage's database and on its start, each
# region side by side; the scan shift with the spare flops counted
# apart; the four-state reset; placement, utilization and the spare
# check
SPARES_CHECKS := $(SPARES_BUILD)/checks

spares-checks: $(SPARES_DB) $(SPARES_V) $(ECO_DB)
	@status=0; \
	$(MAKE) --no-print-directory clock-report scan-shift CHECKS_DIR=$(SPARES_CHECKS) \
	    CLOCK_DB=$(SPARES_DB) CLOCK_SPEF="slow=$(SPARES_BUILD)/eco/slow.spef fast=$(SPARES_BUILD)/eco/fast.spef" \
	    SCAN_NETLIST=$(SPARES_V) || status=1; \
	mkdir -p $(SPARES_CHECKS); \
	$(MAKE) --no-print-directory clock-report CHECKS_DIR=$(SPARES_CHECKS)/start \
	    CLOCK_DB=$(ECO_DB) CLOCK_SPEF="slow=$(ECO_BUILD)/eco/slow.spef fast=$(ECO_BUILD)/eco/fast.spef" \
	    > $(SPARES_CHECKS)/start.log 2>&1 || { tail -5 $(SPARES_CHECKS)/start.log; status=1; }; \
	python3 scripts/clock_compare.py $(SPARES_CHECKS)/start/clock/clock_report.txt \
	    $(SPARES_CHECKS)/clock/clock_report.txt || status=1; \
	$(MAKE) --no-print-directory reset-x CHECKS_DIR=$(SPARES_CHECKS) || status=1; \
	$(CHECK_FLOORPLAN) --only placement --only utilization $(SPARES_DEF) || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	exit $$status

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

# The views of the layout with spares, from its database and GDS into
# its own folder, and each corner's port model compared with the start
# database's within the tolerance of the spare plan
SPARES_HANDOFF := $(SPARES_BUILD)/handoff
START_HANDOFF  := $(SPARES_BUILD)/start_handoff
SPARES_MODEL_TOLERANCE_PS := $(shell python3 -c "import tomllib; print(tomllib.load(open('$(SPARES_PLAN)', 'rb'))['handoff']['model_tolerance_ps'])")

spares-handoff: $(SPARES_DB) $(SPARES_GDS)
	$(MAKE) --no-print-directory handoff HANDOFF=$(SPARES_HANDOFF) HANDOFF_WORK=$(SPARES_BUILD)/handoff_work \
	    ROUTED_IN=$(SPARES_DB) GDS_IN=$(SPARES_GDS)

spares-start-handoff: $(ECO_DB) $(ECO_GDS)
	$(MAKE) --no-print-directory handoff HANDOFF=$(START_HANDOFF) HANDOFF_WORK=$(SPARES_BUILD)/start_handoff_work \
	    ROUTED_IN=$(ECO_DB) GDS_IN=$(ECO_GDS)

spares-compare: spares-handoff spares-start-handoff
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/compare_models.py --tolerance-ps $(SPARES_MODEL_TOLERANCE_PS) \
	        --before $(START_HANDOFF)/$(DESIGN)_$$corner.lib --after $(SPARES_HANDOFF)/$(DESIGN)_$$corner.lib \
	        > $(SPARES_HANDOFF)/compare_$$corner.txt || status=1; \
	    cat $(SPARES_HANDOFF)/compare_$$corner.txt; \
	done; \
	exit $$status

# The picture of the spares over the block
SPARES_PICTURE := doc/spares/spares.svg

spares-picture: $(SPARES_PICTURE)

$(SPARES_PICTURE): $(SPARES_DEF) $(SPARES_GROUPS) scripts/spare_picture.py $(SPARES_PLAN)
	@mkdir -p $(@D)
	python3 scripts/spare_picture.py --plan $(SPARES_PLAN) --def $(SPARES_DEF) --groups $(SPARES_GROUPS) \
	    --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --output $@

# ------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------

# The spare stage on the capture stage's database, the spare check and
# its refusal of a bad layout, the scan rule's refusal of a flop outside
# the chains, and the sign-off command's equivalence of the netlist
# with spares and the RTL
SPARES_EQUIV_OUT ?= build/signoff/spares_equiv

ci-spares-eco: $(SPARES_DB) spare-check spare-check-fails spares-scan-fails
	signoff run signoff/$(DESIGN)_spares.toml --only equiv --out $(SPARES_EQUIV_OUT) -j $(THREADS)

# From a clean checkout: the flow to its final database, the capture
# stage, the spare stage and its GDS, the sign-off command, and the own
# checks on the layout
signoff-spares:
	@status=0; \
	$(MAKE) report capture-before spares-gds spares-nets || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/$(DESIGN)_spares.toml --out build/signoff/$(DESIGN)_spares -j $(THREADS) $(SPARES_SIGNOFF_FLAGS) \
	    > build/signoff/$(DESIGN)_spares.out 2>&1 || status=1; \
	cat build/signoff/$(DESIGN)_spares.out; \
	$(MAKE) spares-checks || status=1; \
	exit $$status
