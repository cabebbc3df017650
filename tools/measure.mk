# ------------------------------------------------------------------
# measure.mk: release 1.x's RTL run at eight lanes
# ------------------------------------------------------------------

# The nine testbench runs on a copy of release 1.x's RTL whose top has
# LANES = 8, with a probe of each channel's history occupancy bound to
# the slot sequencer. The testbench takes no parameter, so the copy's
# default is changed instead.
MEASURE_DIR   := build/measure_x8
MEASURE_RUNS  := $(shell python3 -c "import json; print(' '.join(','.join(w.lstrip('+') for w in a.split()) for a in json.load(open('design.json'))['bench']['plusargs']))")
MEASURE_EXTRA ?= test=workload,seed=2 test=workload,seed=3 test=workload,seed=4 test=workload,seed=5 \
                 test=workload,seed=6

measure-x8:
	rm -rf $(MEASURE_DIR) && mkdir -p $(MEASURE_DIR)
	cp -r rtl $(MEASURE_DIR)/rtl
	sed -i 's/parameter int LANES = 4/parameter int LANES = 8/' $(MEASURE_DIR)/rtl/fleurance_msd.sv
	@grep -q "parameter int LANES = 8" $(MEASURE_DIR)/rtl/fleurance_msd.sv
	@for run in $(MEASURE_RUNS) $(MEASURE_EXTRA); do \
	    { $(SIMULATOR) sim --top fleurance_msd_tb --threads 1 tb/msd_model_pkg.sv tb/fleurance_msd_tb.sv \
	        $(MEASURE_DIR)/rtl/*.sv sim/*.v tests/cases/history_probe.sv \
	        -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	        $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=11.111 > $(MEASURE_DIR)/$$run.log 2>&1; \
	      echo $$? > $(MEASURE_DIR)/$$run.rc; } & \
	done; wait
	@for run in $(MEASURE_RUNS) $(MEASURE_EXTRA); do \
	    printf '%-28s rc %s  %s\n' $$run "$$(cat $(MEASURE_DIR)/$$run.rc)" \
	        "$$(grep -h 'BENCH\|FIGURE lanes\|latency\|dropped\|PROBE' $(MEASURE_DIR)/$$run.log | tr '\n' ' ')"; \
	done | tee $(MEASURE_DIR)/summary.txt

# The derivative's own runs with probes of pipe 1's outputs and of both
# queues (cycles in which two entries arrive, largest depth, entries of
# a channel in its clear cycle), at most four simulators at once
QUEUE_DIR  := build/measure_queues
QUEUE_JOBS ?= 4
QUEUE_RUNS := $(shell python3 -c "import json; print(' '.join(','.join(w.lstrip('+') for w in a.split()) for a in json.load(open('designs/fleurance_msd_x8.json'))['bench']['plusargs']))")
X8_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/fleurance_msd_x8.json'))['files']))")

measure-queues:
	rm -rf $(QUEUE_DIR) && mkdir -p $(QUEUE_DIR)
	@printf '%s\n' $(QUEUE_RUNS) | xargs -P $(QUEUE_JOBS) -I RUN sh -c \
	    '$(SIMULATOR) sim --top fleurance_msd_tb --threads 1 tb/msd_model_pkg.sv tb/fleurance_msd_tb.sv \
	        $(X8_RTL) sim/*.v tests/cases/queue_probe.sv \
	        -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	        $$(echo "+RUN" | sed "s/,/ +/g") +period_ns=11.111 > $(QUEUE_DIR)/RUN.log 2>&1; \
	      echo $$? > $(QUEUE_DIR)/RUN.rc'
	@for run in $(QUEUE_RUNS); do \
	    printf '%-28s rc %s  %s\n' $$run "$$(cat $(QUEUE_DIR)/$$run.rc)" \
	        "$$(grep -h 'BENCH PASS\|BENCH FAIL\|PROBE' $(QUEUE_DIR)/$$run.log | sed 's/fleurance_msd_tb.dut.//' | tr '\n' ' ')"; \
	done | tee $(QUEUE_DIR)/summary.txt

# ------------------------------------------------------------------
# Measurement tests of the testbench
# ------------------------------------------------------------------

# These tests are in no design file's runs, so sign-off never runs
# them. Each target runs at most MEASURE_JOBS simulators at once, keeps
# each run's log, prints the MEASURE lines and fails if any run failed.
MEASURE_JOBS ?= 3
RELEASE_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# $(1) folder, $(2) RTL files, $(3) runs as comma-joined plusargs,
# $(4) the testbench if not the project's own
define measure_runs
	@printf '%s\n' $(3) | xargs -P $(MEASURE_JOBS) -I RUN sh -c \
	    '$(SIMULATOR) sim --top fleurance_msd_tb --threads 1 tb/msd_model_pkg.sv $(or $(4),tb/fleurance_msd_tb.sv) \
	        $(2) sim/*.v -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	        $$(echo "+RUN" | sed "s/,/ +/g") > $(1)/RUN.log 2>&1; echo $$? > $(1)/RUN.rc'
	@for run in $(3); do \
	    echo "$$run rc $$(cat $(1)/$$run.rc)"; \
	    grep -h 'MEASURE\|BENCH FAIL' $(1)/$$run.log | grep -v 'MEASURE offset' | sed 's/^/    /'; \
	done | tee $(1)/summary.txt
	@! grep -q 'rc [^0]' $(1)/summary.txt
endef

# Frequency-word latency with release 1.x's front end at eight lanes,
# with the loops pulling back by about 2 and 2.5 samples
LATENCY_DIR  := build/measure_latency
LATENCY_RUNS := $(foreach early,1.75 2.0,$(foreach seed,1 2 3 4 5 6,test=latency,seed=$(seed),early=$(early)))

measure-latency:
	rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	cp -r rtl $(LATENCY_DIR)/rtl
	sed -i 's/parameter int LANES = 4/parameter int LANES = 8/' $(LATENCY_DIR)/rtl/fleurance_msd.sv
	@grep -q "parameter int LANES = 8" $(LATENCY_DIR)/rtl/fleurance_msd.sv
	$(call measure_runs,$(LATENCY_DIR),$(LATENCY_DIR)/rtl/*.sv,$(LATENCY_RUNS))

# Periods that the timing loop follows at the reset gains, on the list
# and in steps of 0.002 samples, at both levels
PERIODS_DIR  := build/measure_periods
PERIODS_RUNS := $(foreach seed,1 2 3 4,test=periods,seed=$(seed)) \
                $(foreach seed,1 2 3 4 5 6 7 8,test=periods,seed=$(seed),period_first=4.000,period_step=0.002)

measure-periods:
	rm -rf $(PERIODS_DIR) && mkdir -p $(PERIODS_DIR)/release $(PERIODS_DIR)/x8
	$(call measure_runs,$(PERIODS_DIR)/release,$(RELEASE_RTL),$(PERIODS_RUNS))
	$(call measure_runs,$(PERIODS_DIR)/x8,$(X8_RTL),$(PERIODS_RUNS))

# rst_fs_n released at 160 offsets around the release of rst_core_n
OVERLAP_DIR  := build/measure_overlap
OVERLAP_RUNS := $(foreach seed,1 2 3 4 5 6 7 8,test=reset_overlap,seed=$(seed))

measure-overlap:
	rm -rf $(OVERLAP_DIR) && mkdir -p $(OVERLAP_DIR)/release $(OVERLAP_DIR)/x8
	$(call measure_runs,$(OVERLAP_DIR)/release,$(RELEASE_RTL),$(OVERLAP_RUNS))
	$(call measure_runs,$(OVERLAP_DIR)/x8,$(X8_RTL),$(wordlist 1,2,$(OVERLAP_RUNS)))

# Pull-in of the timing loop against the input level at the reset gains,
# eight amplitudes a run: from the right phase, from half a symbol off and
# from 2.4 samples off (the slowest start phase of a sweep in steps of
# 0.05 samples), the amplitudes from the interface's bound up from that
# phase, and 20,000 symbols at low levels, at both levels
PULLIN_DIR  := build/measure_pullin
MEASURE_TB  := build/measure_tb/fleurance_msd_tb.sv
PULLIN_RUNS := $(foreach early,0 2.0 2.4,$(foreach seed,1 2 3,test=pullin,seed=$(seed),early=$(early))) \
               $(foreach seed,1 2 3,test=pullin,seed=$(seed),early=2.4,amplitude_first=1400,amplitude_step=50) \
               $(foreach seed,1 2,test=pullin,seed=$(seed),early=2.0,amplitude_first=450,amplitude_step=50,pullin_symbols=20000)

# The locked testbench with the measurement tests patched in
$(MEASURE_TB): tb/fleurance_msd_tb.sv tests/cases/loop_measurements.patch
	rm -rf $(@D) && mkdir -p $(@D)/tb
	cp tb/fleurance_msd_tb.sv $(@D)/tb/
	patch -s -d $(@D) -p1 < tests/cases/loop_measurements.patch
	mv $(@D)/tb/fleurance_msd_tb.sv $@

measure-pullin: $(MEASURE_TB)
	rm -rf $(PULLIN_DIR) && mkdir -p $(PULLIN_DIR)/release $(PULLIN_DIR)/x8
	$(call measure_runs,$(PULLIN_DIR)/release,$(RELEASE_RTL),$(PULLIN_RUNS),$(MEASURE_TB))
	$(call measure_runs,$(PULLIN_DIR)/x8,$(X8_RTL),$(PULLIN_RUNS),$(MEASURE_TB))

# Runs of equal symbols after a random lead-in, every word applied to
# the NCO: the list from 28 to 5,000 symbols, runs of 16 to 30 in steps
# of 2, the list at KF = 8, and the list with the words kept from the
# NCO, at both levels
EQUAL_DIR  := build/measure_runs
EQUAL_RUNS := $(foreach seed,1 2 3 4,test=equal_runs,seed=$(seed)) \
              $(foreach seed,1 2 3 4,test=equal_runs,seed=$(seed),run_first=16,run_step=2) \
              $(foreach seed,1 2,test=equal_runs,seed=$(seed),loop_gain=828) \
              $(foreach seed,1 2,test=equal_runs,seed=$(seed),nco_words=0)

measure-runs: $(MEASURE_TB)
	rm -rf $(EQUAL_DIR) && mkdir -p $(EQUAL_DIR)/release $(EQUAL_DIR)/x8
	$(call measure_runs,$(EQUAL_DIR)/release,$(RELEASE_RTL),$(EQUAL_RUNS),$(MEASURE_TB))
	$(call measure_runs,$(EQUAL_DIR)/x8,$(X8_RTL),$(EQUAL_RUNS),$(MEASURE_TB))

# A run of one length after every 150 to 500 random symbols, each channel
# its own length, at the reset gains and at KF = 8, at both levels: the
# share of runs followed by a wrong decision (scripts/run_rate.py). About
# 1,700 simulations of 30,000 symbols a channel, so MEASURE_JOBS is best
# raised to the cores free.
RATE_DIR   := build/measure_rate
RATE_SEEDS ?= 350
RATE_MORE  ?= 100
RATE_LISTS := run_first=0,run_step=4 run_first=32,run_step=8 run_first=96,run_step=32
RATE_RUNS  := $(foreach seed,$(shell seq 1 $(RATE_SEEDS)),test=run_rate,seed=$(seed),run_first=0,run_step=4) \
              $(foreach seed,$(shell seq 1 $(RATE_MORE)),$(foreach list,$(wordlist 2,3,$(RATE_LISTS)),test=run_rate,seed=$(seed),$(list))) \
              $(foreach seed,$(shell seq 1 $(RATE_MORE)),$(foreach list,$(RATE_LISTS),test=run_rate,seed=$(seed),$(list),loop_gain=828))

measure-rate: $(MEASURE_TB)
	rm -rf $(RATE_DIR) && mkdir -p $(RATE_DIR)/release $(RATE_DIR)/x8
	@printf '%s\n' $(foreach run,$(RATE_RUNS),release/$(run) x8/$(run)) | xargs -P $(MEASURE_JOBS) -I RUN sh -c \
	    'level=$$(dirname RUN); run=$$(basename RUN); \
	     if [ $$level = release ]; then rtl="$(RELEASE_RTL)"; else rtl="$(X8_RTL)"; fi; \
	     $(SIMULATOR) sim --top fleurance_msd_tb --threads 1 tb/msd_model_pkg.sv $(MEASURE_TB) \
	        $$rtl sim/*.v -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	        $$(echo "+$$run" | sed "s/,/ +/g") > $(RATE_DIR)/RUN.log 2>&1; echo $$? > $(RATE_DIR)/RUN.rc'
	python3 scripts/run_rate.py $(RATE_DIR) | tee $(RATE_DIR)/table.rst

# The test refuses a channel that drops symbols (half a symbol off at an
# envelope of 750, where the timing loop keeps slipping and the history
# overflows), and the table script refuses a log with a channel's line cut
RATE_FAILS := build/measure_rate_fails

measure-rate-fails: $(MEASURE_TB)
	rm -rf $(RATE_FAILS) && mkdir -p $(RATE_FAILS)/drop $(RATE_FAILS)/cut/release $(RATE_FAILS)/cut/x8
	! $(SIMULATOR) sim --top fleurance_msd_tb --threads 1 tb/msd_model_pkg.sv $(MEASURE_TB) \
	    $(RELEASE_RTL) sim/*.v -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	    +test=run_rate +seed=1 +run_first=0 +run_step=0 +early=2.0 +rate_amplitude=750 +noise=5 +rate_symbols=10000 \
	    > $(RATE_FAILS)/drop/run.log 2>&1
	grep -q 'BENCH FAIL .*dropped at a full history' $(RATE_FAILS)/drop/run.log
	@for level in release x8; do \
	    if [ $$level = release ]; then rtl="$(RELEASE_RTL)"; else rtl="$(X8_RTL)"; fi; \
	    $(SIMULATOR) sim --top fleurance_msd_tb --threads 1 tb/msd_model_pkg.sv $(MEASURE_TB) \
	        $$rtl sim/*.v -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	        +test=run_rate +seed=1 +run_first=32 +run_step=8 +rate_symbols=10000 > $(RATE_FAILS)/cut/$$level/run.log 2>&1; \
	    echo $$? > $(RATE_FAILS)/cut/$$level/run.rc; \
	done
	python3 scripts/run_rate.py $(RATE_FAILS)/cut
	sed -i -f tests/cases/run_rate_line_cut.sed $(RATE_FAILS)/cut/x8/run.log
	! python3 scripts/run_rate.py $(RATE_FAILS)/cut
