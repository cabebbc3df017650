# ------------------------------------------------------------------
# synth.tcl: gatesyn script for the block netlist
# ------------------------------------------------------------------

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The slow corner goes first because it sets the units, the SRAM
# views last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
# Bits of unpacked arrays are named as the sign-off RTL reader names
# them, counted over the whole array and memories by word, so that
# every register finds its partner by name
read_rtl -arrays bits -top $top {*}$::env(SYNTH_RTL)

# Registers pair by name with the RTL, so the sign-off register
# check and equivalence can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Clock muxes and gates are kept as instantiated, also a gate that
# synthesis could prove always open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2_*"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

synthesize -seed $::env(SEED) -stages $::env(SYNTH_STAGES)

write_verilog $netlist

report_results                > $reports/results.rpt
report_cell_usage -flat       > $reports/cells.rpt
report_checks -path_count 10  > $reports/paths.rpt
