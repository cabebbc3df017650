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

# Timing-driven placement adds buffers and upsizes cells by about 8%
# of the cell area, and the outline leaves room for that at the target
set place_growth       0.08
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

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains        8

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Planned insertion delays for ideal-clock timing before the tree
set root_insertion     1.8
set gated_insertion    3.5
