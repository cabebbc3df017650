# ------------------------------------------------------------------
# report.tcl: routed timing from extracted parasitics
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(BUILD_DIR)/route/$::env(DESIGN).odb

# Both modes, as signed off
set_mode func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/shift.tcl

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# Each corner gets its own rules, max at the slow corner and min at
# the fast one, as in sign-off
foreach corner {slow fast} rules [list $::env(RULES_SLOW) $::env(RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(STAGE_DIR)/$corner.spef
}
foreach scene $slow_scenes {
    read_spef -corner $scene $::env(STAGE_DIR)/slow.spef
}
foreach scene $fast_scenes {
    read_spef -corner $scene $::env(STAGE_DIR)/fast.spef
}

source $::env(FLOW_DIR)/summary.tcl
