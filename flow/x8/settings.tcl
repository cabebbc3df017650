# ------------------------------------------------------------------
# settings.tcl: flow settings of the full-rate derivative
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set site_name          unithd
set tap_master         sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance       14
set target_utilization 0.46

# Core outline fixed at the derivative's RTL freeze from the routed
# cell, tap and macro area of its first full pass (run r18). The
# growth below only serves the area report.
set frozen_core        {2921.46 1947.52}
set place_growth       0.354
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
# Clock budget
# ------------------------------------------------------------------

# A region's insertion at ss is estimated from release 1.1's, which
# moves by the path cost for every um by which its far sinks (95th
# percentile of their distance from the clk_core pin) lie further out.
# Release 1.1 gives the routed insertion of run r12 and the far-sink
# distance on its placed block (um).
set reference_insertion    {IF 1.346 G1 2.621 G2 3.277 G3 3.333 G4 3.364}
set reference_reach        {IF 475 G1 861 G2 1738 G3 2122 G4 2114}
set path_cost              0.00055
set region_limit           {IF 1.8 G1 3.5 G2 3.5 G3 3.5 G4 3.5}

# Planned before placement from the band of the trial outline, whose
# gated sinks lie 1.283 times as far east as release 1.1's: 1.555 times
# the cell area in a band 1,041 um high instead of 859 um
set region_budget          {IF 1.43 G1 2.80 G2 3.59 G3 3.29 G4 3.75}

# Loads of the trunk stages that the estimate looks up in the slow
# Liberty (pF per um of wire, pF)
set trunk_wire_cap         0.00027
set gate_load              0.10
set clock_mux_load         0.12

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
set clock_branch_reach     20.0

# Each root and relay on a gate adds about 0.03 ns to its whole region
# at the slow corner, so roots take 12 branches and only leaves beyond
# 1,200 um of wire get a relay. Each branch of the interface region is
# a load on the mux, which every region passes, so they take 7 leaves,
# which the interface box keeps close.
set clock_root_branches    12
set clock_relay_distance   1200.0
set clock_interface_leaves 7

# SRAM clock pins further than this from their driver get their leaf
# half way along
set clock_sram_split       600.0

# Longest trunk from the clk_core mux to a gate, which a clkbuf_16
# drives within 90% of the 0.75 ns slew limit at the slow corner
set trunk_reach            1400.0
set clock_relay_span       300.0

# G2 and G3 share one trunk, driven by a clkinv_16 beside the mux, and
# a clkinv_4 beside each gate restores the rising edge, so each gate
# sees a sharp edge. Each inverter input on the mux costs every region
# about 0.09 ns, so the two regions share one, and a spur to G4's gate,
# off the band's middle, slowed G2 and G3 more than it gained. With both
# inverters on the routed wire the edge reached 0.77 ns of slew at
# 2,000 um against the 0.75 ns limit, so G3's gate stands at most
# 1,850 um east of the mux, which also shortens its common path.
set trunk_pair_driver      sky130_fd_sc_hd__clkinv_16
set trunk_pair_restore     sky130_fd_sc_hd__clkinv_4
set trunk_pair_regions     {G2 G3}
set trunk_pair_reach       1850.0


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
