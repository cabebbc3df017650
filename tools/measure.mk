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
