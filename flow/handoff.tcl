# ------------------------------------------------------------------
# handoff.tcl: parasitics and timing model at one corner
# ------------------------------------------------------------------

# The session holds this corner's libraries alone. With two corners
# loaded, a model takes the slow corner's clock-to-output at the fast
# one too, which hides hold misses at the top.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out.spef
read_spef $out.spef

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $out.lib
