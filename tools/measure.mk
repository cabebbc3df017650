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
