# ------------------------------------------------------------------
# capture.sdc: scan capture mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Capture holds scan_mode high and scan_en low, so every clock mux
# selects scan_clk and the reset synchronizers are bypassed, as in
# shift, while every scan flop takes D and the four clock gates follow
# their functional enables. The paths between the clock roots, which
# are crossings in functional mode, are single-clock paths here.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set scan_period 40.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------

set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

# The SRAM views limit address and mask slew to 0.04 ns, which no cell
# meets. The flow reads SRAM views without that limit, and those pins
# are held to this design limit instead.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------
# Ports, scan_clk
# ------------------------------------------------------------------

# Every timed port, the resets among them, is held to the test budget
# as in shift. The scan-mode bypass makes each reset port act on its
# flops directly, so recovery and removal are timed from the port.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival scan_clk]
set test_budget [expr {0.50 * $scan_period}]
set timed_inputs [get_ports {rst_core_n rst_fs_n rst_cfg_n smp_* fs_ready cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]

set_input_delay  {*}$outside -max $test_budget $timed_inputs
set_input_delay  {*}$outside -min 0.0          $timed_inputs
set_output_delay {*}$outside -max $test_budget [all_outputs]
set_output_delay {*}$outside -min 0.0          [all_outputs]
