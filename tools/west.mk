# ------------------------------------------------------------------
# west.mk: release 1.2, the west port's word hold as a functional ECO
# on release 1.1's routed database
# ------------------------------------------------------------------

# Release 1.2's RTL is release 1.1's with the west interface of
# rtl/release_1_2, as its design file lists it. It is synthesized with
# release 1.1's settings into its own build folder; scripts/eco_cones.py
# takes the changed registers' fan-in cones from that netlist, and
# eco/west/west.tcl puts them into a copy of release 1.1's routed
# database (the capture ECO's, built first where it is missing).
# Nothing of release 1.1's build is written.

WEST_DESIGN  := designs/$(DESIGN)_west.json
WEST_BUILD   ?= build/west
WEST_RTL     := $(shell python3 scripts/design_files.py $(WEST_DESIGN))
WEST_NETLIST := $(WEST_BUILD)/synth/$(DESIGN).v
WEST_PATCH   := $(WEST_BUILD)/patch/patch.tcl
WEST_START   := $(WEST_BUILD)/start
WEST_SUMS    := $(WEST_BUILD)/sums
WEST_DB      := $(WEST_BUILD)/eco/$(DESIGN).odb
WEST_DEF     := $(WEST_BUILD)/eco/$(DESIGN).def
WEST_V       := $(WEST_BUILD)/eco/$(DESIGN).v
WEST_SPEF    := $(WEST_BUILD)/eco/slow.spef $(WEST_BUILD)/eco/fast.spef
WEST_GDS     := $(WEST_BUILD)/final/$(DESIGN).gds
WEST_NETS    := $(WEST_BUILD)/eco/nets.rpt
WEST_CHANGED := u_west_if.frq_word* u_west_if.frq_channel*

.PHONY: west west-synth west-patch west-gds west-nets west-checks west-reset-x west-function west-handoff west-compare \
        west-picture eco-cones-fails compare-models-fails ci-west-eco signoff-west

west: $(WEST_DB)
west-synth: $(WEST_NETLIST)
west-patch: $(WEST_PATCH)
west-gds: $(WEST_GDS)
west-nets: $(WEST_NETS)

# Synthesis of the 1.2 RTL by release 1.1's script, libraries,
# constraints, parameters and seed, into the folder of release 1.2;
# redone when the content of its inputs changes
WEST_SYNTH := $(WEST_BUILD)/synth

$(WEST_SUMS)/synth.sum: $(WEST_RTL) $(FUNC_SDC) $(SRAM_LIBS) tools/synth.tcl FORCE
	$(call content_sum,$(PARAMETERS) $(SEED))

$(WEST_NETLIST): $(WEST_SUMS)/synth.sum
	@mkdir -p $(WEST_SYNTH)/reports
	rm -rf $(WEST_SYNTH)/stages
	SYNTH_TOP=$(DESIGN) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(WEST_SYNTH)/reports \
	SYNTH_STAGES=$(WEST_SYNTH)/stages SYNTH_RTL="$(WEST_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	    $(SYNTHESIS) tools/synth.tcl > $(WEST_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(WEST_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(WEST_SYNTH)/synth.log

# The patch, from the netlist that release 1.1's database was built
# from and the 1.2 netlist
$(WEST_PATCH): $(NETLIST) $(WEST_NETLIST) scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(NETLIST) --new $(WEST_NETLIST) --lib $(SLOW_LIB) \
	    $(foreach register,$(WEST_CHANGED),--register '$(register)') --output $@

# The register of frq_valid, whose cone feeds the other 21 registers'
# cones, must be refused: its patch would copy logic that stands
eco-cones-fails: $(NETLIST) $(WEST_NETLIST)
	@mkdir -p $(WEST_BUILD)/cases
	@if python3 scripts/eco_cones.py --old $(NETLIST) --new $(WEST_NETLIST) --lib $(SLOW_LIB) \
	        --register 'u_west_if.frq_valid' --output $(WEST_BUILD)/cases/patch.tcl \
	        > $(WEST_BUILD)/cases/eco_cones.log 2>&1; then \
	    cat $(WEST_BUILD)/cases/eco_cones.log; echo "eco_cones took a cone that feeds logic outside the cones"; exit 1; fi
	@grep "also feeds" $(WEST_BUILD)/cases/eco_cones.log
	@echo "eco_cones refused the cone that feeds logic outside the cones"

# Release 1.1's routed database and parasitics, copied
$(WEST_START)/$(DESIGN).odb $(WEST_START)/slow.spef $(WEST_START)/fast.spef &: $(ECO_DB) $(ECO_SPEF)
	@mkdir -p $(WEST_START)
	cp $(ECO_DB) $(ECO_BUILD)/eco/slow.spef $(ECO_BUILD)/eco/fast.spef $(WEST_START)/

$(WEST_SUMS)/west.sum: $(WEST_START)/$(DESIGN).odb $(WEST_START)/slow.spef $(WEST_START)/fast.spef $(WEST_PATCH) \
                       $(LATE_STAGE) $(CAPTURE_SDC) $(RULES_SLOW) $(RULES_FAST) \
                       eco/west/west.tcl eco/west/figures.tcl eco/capture_mode.tcl FORCE
	$(call content_sum,)

$(WEST_DB) $(WEST_DEF) $(WEST_V) $(WEST_SPEF) &: $(WEST_SUMS)/west.sum
	@mkdir -p $(WEST_BUILD)/eco
	STAGE_DIR=$(WEST_BUILD)/eco WEST_DIR=$(CURDIR)/eco/west WEST_PATCH=$(WEST_PATCH) \
	ECO_START=$(WEST_START)/$(DESIGN).odb ECO_SPEF_SLOW=$(WEST_START)/slow.spef ECO_SPEF_FAST=$(WEST_START)/fast.spef \
	    $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(WEST_BUILD)/eco/west.log eco/west/west.tcl > /dev/null 2>&1 \
	    || { tail -20 $(WEST_BUILD)/eco/west.log; exit 1; }
	@if grep -E "STA-0473|\] (port|pin|cell|net|clock|instance|lib cell) '.*' not found" $(WEST_BUILD)/eco/west.log; then \
	    echo "west: a constraint matches nothing"; exit 1; fi
	@grep -h "^west:" $(WEST_BUILD)/eco/west.log

$(WEST_GDS): $(WEST_DEF) $(SRAM_LEFS) flow/gds.py $(PLATFORM_DIR)/sky130hd.lyt
	$(call gds_merge,$(WEST_DEF),$@)

# Nets of the start DEF and of the ECO's DEF: added, removed, with
# other pins, and with the same pins but other wires
$(WEST_NETS): $(ECO_DEF) $(WEST_DEF) scripts/def_nets.py
	python3 scripts/def_nets.py --start $(ECO_DEF) --final $(WEST_DEF) --report $@

# ------------------------------------------------------------------
# Own checks on release 1.2's layout
# ------------------------------------------------------------------

# The clock report, the scan shift simulation, the reset simulation
# on the 1.2 RTL, placement and utilization, in a folder of their own
# The reset simulation takes the RTL files by its own rule: RTL is an
# input of release 1.1's synthesis and must not be given on the command
# line of a recursive make.
# The clock report runs on release 1.1's database too, and each
# region's insertion and skew are printed beside it.
west-checks: $(WEST_DB) $(WEST_V) $(ECO_DB)
	@status=0; \
	$(MAKE) --no-print-directory clock-report scan-shift CHECKS_DIR=$(WEST_BUILD)/checks \
	    CLOCK_DB=$(WEST_DB) CLOCK_SPEF="slow=$(WEST_BUILD)/eco/slow.spef fast=$(WEST_BUILD)/eco/fast.spef" \
	    SCAN_NETLIST=$(WEST_V) || status=1; \
	$(MAKE) --no-print-directory clock-report CHECKS_DIR=$(WEST_BUILD)/checks/release_1.1 \
	    CLOCK_DB=$(ECO_DB) CLOCK_SPEF="slow=$(ECO_BUILD)/eco/slow.spef fast=$(ECO_BUILD)/eco/fast.spef" \
	    > $(WEST_BUILD)/checks/release_1.1.log 2>&1 || { tail -5 $(WEST_BUILD)/checks/release_1.1.log; status=1; }; \
	python3 scripts/clock_compare.py $(WEST_BUILD)/checks/release_1.1/clock/clock_report.txt \
	    $(WEST_BUILD)/checks/clock/clock_report.txt || status=1; \
	$(MAKE) --no-print-directory west-reset-x || status=1; \
	$(CHECK_FLOORPLAN) --only placement --only utilization $(WEST_DEF) || status=1; \
	exit $$status

west-reset-x: $(WEST_RTL)
	@$(call RESET_X,$(WEST_RTL),$(WEST_BUILD)/checks/reset_x/reset_x.log); status=$$?; \
	    grep "reset_x" $(WEST_BUILD)/checks/reset_x/reset_x.log; exit $$status

# The function checks on the 1.2 RTL
WEST_FUNCTION_OUT ?= build/signoff/west_function

west-function:
	signoff run signoff/$(DESIGN)_west.toml --only $(FUNCTION_CHECKS) --out $(WEST_FUNCTION_OUT) -j $(THREADS)

# The ECO stage on release 1.1's database, the patch's refusal of a
# cone that copies standing logic, and the sign-off command's
# equivalence of the ECO's netlist with the resynthesized 1.2 RTL
WEST_EQUIV_OUT ?= build/signoff/west_equiv

ci-west-eco: $(WEST_DB) eco-cones-fails
	signoff run signoff/$(DESIGN)_west.toml --only equiv --out $(WEST_EQUIV_OUT) -j $(THREADS)

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

# Release 1.2's views by the release's own rules, from its database
# and GDS into its own folder, and each corner's port model compared
# with release 1.1's
WEST_HANDOFF := $(WEST_BUILD)/handoff

# The hand-off's folders are given by name: ECO_BUILD would also move
# the capture ECO's own targets onto release 1.2's.
west-handoff: $(WEST_DB) $(WEST_GDS)
	$(MAKE) --no-print-directory handoff HANDOFF=$(WEST_HANDOFF) HANDOFF_WORK=$(WEST_BUILD)/handoff_work \
	    ROUTED_IN=$(WEST_DB) GDS_IN=$(WEST_GDS)

# The tolerance for a release that replaces another with the same pins
# and budgets (integration notes, section 12)
MODEL_TOLERANCE_PS ?= 150

west-compare: west-handoff
	$(MAKE) --no-print-directory handoff
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/compare_models.py --tolerance-ps $(MODEL_TOLERANCE_PS) \
	        --before $(HANDOFF)/$(DESIGN)_$$corner.lib --after $(WEST_HANDOFF)/$(DESIGN)_$$corner.lib \
	        > $(WEST_HANDOFF)/compare_$$corner.txt || status=1; \
	    cat $(WEST_HANDOFF)/compare_$$corner.txt; \
	done; \
	exit $$status

# A model with one port's clock-to-output moved must be refused
compare-models-fails: $(HANDOFF)/$(DESIGN)_tt_025C_1v80.lib tests/cases/model_word_late.sed
	@mkdir -p $(WEST_BUILD)/cases
	sed -f tests/cases/model_word_late.sed $< > $(WEST_BUILD)/cases/word_late.lib
	@if cmp -s $< $(WEST_BUILD)/cases/word_late.lib; then echo "model_word_late.sed changed nothing"; exit 1; fi
	@if python3 scripts/compare_models.py --tolerance-ps $(MODEL_TOLERANCE_PS) --before $< \
	        --after $(WEST_BUILD)/cases/word_late.lib > $(WEST_BUILD)/cases/word_late.txt; then \
	    cat $(WEST_BUILD)/cases/word_late.txt; echo "compare_models passed a moved port"; exit 1; fi
	@grep "^FAIL  frq_word\[9\]" $(WEST_BUILD)/cases/word_late.txt
	@echo "compare_models refused the moved clock-to-output of frq_word[9]"

# Pictures of the west interface area, release 1.1 and release 1.2:
# the 21 registers, frq_valid's register and the patch's cells marked
WEST_AREA     ?= 40 640 320 780
WEST_PICTURES := doc/release_1_2/west_area_1.1.svg doc/release_1_2/west_area_1.2.svg
WEST_MARKS    := --mark 'west_eco_*=\#d62728=cells of the patch' \
                 --mark 'u_west_if.frq_word*=\#1f77b4=frequency-word registers' \
                 --mark 'u_west_if.frq_channel*=\#17becf=channel registers' \
                 --mark 'u_west_if.frq_valid*=\#2ca02c=frq_valid register (its D net is the select)'
AREA_PICTURE   = python3 scripts/area_picture.py --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
                 --area $(WEST_AREA) $(WEST_MARKS)

west-picture: $(WEST_PICTURES)

doc/release_1_2/west_area_1.1.svg: $(ECO_DEF) scripts/area_picture.py
	@mkdir -p $(@D)
	$(AREA_PICTURE) --def $(ECO_DEF) --title "release 1.1" --output $@

doc/release_1_2/west_area_1.2.svg: $(WEST_DEF) scripts/area_picture.py
	@mkdir -p $(@D)
	$(AREA_PICTURE) --def $(WEST_DEF) --title "release 1.2" --output $@

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# From a clean checkout: release 1.1's database and its inputs held to
# the release's sums, the ECO and its GDS, the sign-off command, and
# the own checks on the layout
signoff-west:
	@status=0; \
	$(MAKE) release-check || status=1; \
	$(MAKE) capture west-gds west-nets || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/$(DESIGN)_west.toml --out build/signoff/$(DESIGN)_west -j $(THREADS) $(WEST_SIGNOFF_FLAGS) \
	    > build/signoff/$(DESIGN)_west.out 2>&1 || status=1; \
	cat build/signoff/$(DESIGN)_west.out; \
	$(MAKE) west-checks || status=1; \
	exit $$status
