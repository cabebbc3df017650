# ------------------------------------------------------------------
# clock_tree_trial.tcl: quick clock trees on a placed copy
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(TRIAL_IN)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf   sky130_fd_sc_hd__clkbuf_16 \
    -buf_list   {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

estimate_parasitics -placement
report_clock_latency -digits 3

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db $::env(TRIAL_OUT)
