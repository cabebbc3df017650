# ------------------------------------------------------------------
# handoff_views.tcl: abstract, netlists and constraints of the block
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

read_db $::env(HANDOFF_DB)

set out $::env(HANDOFF_DIR)/$::env(DESIGN)

# ------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------

# Every layer the block uses is closed over the whole die, so the top
# routes round it and reaches only the pins
write_abstract_lef -bloat_occupied_layers $out.lef

write_verilog $out.v
write_verilog -include_pwr_gnd $out.pg.v

# ------------------------------------------------------------------
# Constraints of the three modes
# ------------------------------------------------------------------

# Read in the order of the routed report, shift and capture after the
# functional mode, so that each port budget keeps the reference
# register it was timed against
set_mode func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/shift.tcl

foreach mode {func shift capture} {
    write_sdc -mode $mode ${out}_$mode.sdc
}
