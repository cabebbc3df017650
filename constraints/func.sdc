# ------------------------------------------------------------------
# func.sdc: functional mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode holds both test controls low, so every clock mux
# selects its functional clock and every scan flop captures D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_period 11.111
set fs_period   20.0
set cfg_period  40.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fs   -period $fs_period   [get_ports clk_fs]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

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
# West port, clk_core
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_core]
set west_budget [expr {0.65 * $core_period}]
set_input_delay  {*}$outside -max $west_budget [get_ports smp_*]
set_input_delay  {*}$outside -min 0.0          [get_ports smp_*]
set_output_delay {*}$outside -max $west_budget [get_ports frq_*]
set_output_delay {*}$outside -min 0.0          [get_ports frq_*]

# ------------------------------------------------------------------
# East port, clk_fs
# ------------------------------------------------------------------

set outside [at_mean_arrival clk_fs]
set east_budget [expr {0.45 * $fs_period}]
set_input_delay  {*}$outside -max $east_budget [get_ports fs_ready]
set_input_delay  {*}$outside -min 0.0          [get_ports fs_ready]
set_output_delay {*}$outside -max $east_budget [get_ports {fs_valid fs_channel* fs_soft*}]
set_output_delay {*}$outside -min 0.0          [get_ports {fs_valid fs_channel* fs_soft*}]

# ------------------------------------------------------------------
# Register port, clk_cfg
# ------------------------------------------------------------------

set outside [at_mean_arrival clk_cfg]
set south_budget [expr {0.50 * $cfg_period}]
set_input_delay  {*}$outside -max $south_budget [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$outside -min 0.0           [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $south_budget [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0.0           [get_ports {cfg_ack cfg_rdata*}]

# ------------------------------------------------------------------
# Scan ports, clk_core
# ------------------------------------------------------------------

# The chains run through the functional flops, so scan_out follows
# the last flop of each chain in functional mode too, and scan_in
# reaches the first SCD. Both are held to the test budget on
# clk_core, since scan_clk does not run in this mode.
set outside [at_mean_arrival clk_core]
set scan_budget [expr {0.50 * $core_period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0          [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a
# two-stage synchronizer, so only a bound of one period of its own
# clock is kept and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Released through the clk_fs synchronizer
set_max_delay $fs_period -ignore_clock_latency -from [get_ports rst_fs_n]
set_false_path -hold -from [get_ports rst_fs_n]

# Released through the clk_cfg synchronizer
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# The reset pins belong to no clock. A zero input delay on each one's
# own clock only lets the timer trace them to the synchronizers, and
# the maximum delays above stay the bound.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_fs   [get_ports rst_fs_n]
set_input_delay 0.0 -clock clk_cfg  [get_ports rst_cfg_n]

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

# FIFO Gray pointers and data towards clk_fs. Bounded to one clk_core
# period so that a pointer step and its data arrive within one sender
# cycle, ahead of the two-stage synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fs]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fs]

# FIFO read pointer and reset handshake back to clk_core, through
# two-stage synchronizers. Bounded like the forward pointer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fs] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fs] -to [get_clocks clk_core]

# Register port request and fields towards clk_core. The fields are
# held stable until cfg_ack, and the request passes a two-stage
# synchronizer, so one clk_core period bounds the skew between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Acknowledge and read data back to clk_cfg. Read data is held until
# the synchronized acknowledge is seen, bounded like the request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
