# ------------------------------------------------------------------
# settings.tcl: floorplan, grid and placement settings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set site_name          unithd
set tap_master         sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance       14
set target_utilization 0.46

# Core outline fixed at RTL freeze from the routed cell area of the
# first full pass. The growth below only serves the area report.
set frozen_core        {2668.00 1778.88}
set place_growth       0.33
set aspect_ratio       1.5
set core_margin        10.0
set edge_channel       50.0
set macro_gap          60.0
set macro_halo         10.0
set ring_master        sky130_sram_1kbyte_1rw1r_32x256_8
set history_master     sky130_sram_1kbyte_1rw1r_32x256_8
set soft_master        sky130_sram_1kbyte_1rw1r_8x1024_8
set north_orientation  MX
set south_orientation  R0

# The SRAM top edges sit 0.8 um above a multiple of 6.9 um, where
# their pins route clean on sky130
set macro_grid         6.9
set macro_grid_offset  0.8

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer_x        met3
set pin_layer_y        met2
set west_pins          {clk_core rst_core_n smp_* frq_*}
set east_pins          {clk_fs rst_fs_n fs_*}
set south_pins         {clk_cfg rst_cfg_n cfg_* scan_*}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

set rail_width         0.48
set rail_pitch         5.44
set strap4_width       1.60
set strap4_pitch       27.14
set strap4_offset      13.57
set strap5_width       1.60
set strap5_pitch       27.20
set strap5_offset      13.60
set supply_layers      {met4 met5}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set signal_layers      met1-met4
set clock_layers       met3-met4
set place_density      0.60
set place_padding      1

# Boxes that hold the flops of the early interface tap and of the
# register port by their pins, width and height
set interface_box      {300.0 400.0}
set register_port_box  {400.0 300.0}
set clock_keepout      {40.0 80.0}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains        8
set scan_roots         {clk_core clk_cfg clk_fs}
set scan_lockup_master sky130_fd_sc_hd__dlxtn_1

# Bins of about five rows give the shortest serpentine at the flop
# density of the band
set scan_row_pitch     27.0

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Planned insertion delays for ideal-clock timing before the tree
set root_insertion     1.8
set gated_insertion    3.5

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set dont_use_cells     {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
                        sky130_fd_sc_hd__and2_0}
set swapped_cells      {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}
set port_buffer        sky130_fd_sc_hd__buf_2
set slew_margin        10
set cap_margin         10
set setup_margin       0.05

# Hold is repaired at both corners with this margin, most of it for
# the fast corner on sky130
set hold_margin        0.15

# The ECO stage repairs what sign-off would fail, with a little hold
# margin for the difference between the flow's extraction and its own
set eco_setup_margin   0.0
set eco_hold_margin    0.02

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

set clock_root_buffer      sky130_fd_sc_hd__clkbuf_16
set clock_tree_buffer      sky130_fd_sc_hd__clkbuf_16
set clock_mux_master       sky130_fd_sc_hd__mux2_8
set clock_leaf_size        20
set clock_leaf_span        100.0
set clock_branch_leaves    3
set clock_root_branches    8
set clock_branch_reach     20.0
set clock_relay_distance   600.0

# Longest trunk from the clk_core mux to a gate. At 1,400 um the gate
# of G3 sat at the limit, 1,371 um from its trunk driver, and sign-off's
# extraction read 0.831 ns at its clock pin against the 0.75 ns limit at
# the slow corner, where the flow's own read 0.738 ns (run r36). The
# trunk's wire part of the slew grows with the square of its length,
# so 1,200 um keeps it near 0.65 ns by sign-off's extraction, with room
# for a route with more layer changes.
set trunk_reach            1200.0
set clock_relay_span       300.0


# The scan chains' end flops, registers of the scan ports, are held
# near clk_core's mean arrival at the slow corner, against the sign-off
# limit of 0.5 ns: an end further off than the limit moves to the leaf
# of its own gate within the reach that arrives nearest the mean, if
# that gains at least the gain
set chain_end_limit        0.30
set chain_end_gain         0.05
set chain_end_reach        200.0

# Delay ahead of the small roots in shift, at most this many cells
set scan_delay_cell        sky130_fd_sc_hd__clkdlybuf4s50_1
set scan_delay_limit       12

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Lower layers give up more of their global capacity, because pin
# access and the rails take a share of met1 and met2 that the global
# router cannot see
set route_adjustments  {met1 0.45 met2 0.35 met3 0.15 met4 0.15}
set antenna_diode      sky130_fd_sc_hd__diode_2
set antenna_margin     30
set route_iterations   64
set fill_cells         {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                        sky130_fd_sc_hd__fill_1}
