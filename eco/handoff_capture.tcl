# ------------------------------------------------------------------
# handoff_capture.tcl: capture constraints of the block for the top
# ------------------------------------------------------------------

# Written in a session of its own, with the modes read in the order of
# the ECO stage, so that each port budget keeps the reference register
# it was timed against there
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(HANDOFF_DB)

set_mode func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/shift.tcl
source $::env(ECO_DIR)/capture_mode.tcl

write_sdc -mode capture $::env(HANDOFF_DIR)/$::env(DESIGN)_capture.sdc
