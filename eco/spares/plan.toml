# ------------------------------------------------------------------
# plan.toml: the spare-cell plan (specification,
# section 17), read by the spare stage (eco/spares/spares.tcl, through
# scripts/spare_plan.py) and by the spare check (scripts/spare_check.py)
# ------------------------------------------------------------------

# Every spare and tie cell, and every tie net, begins with this prefix.
# Each stage that reads a database with spares sets dont_touch on them
# by it (eco/spares/keep.tcl), since the attribute is not kept in the
# saved database or the DEF.
prefix = "spare_"

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

[grid]
# Points 100 um apart in rows 100 um apart, every other row shifted by
# half a pitch: no point of the plane lies further than 75 um
# (Manhattan) from the nearest point, where a square grid of the same
# density leaves 100 um.
pitch_um = 100.0
row_shift_um = 50.0
worst_distance_um = 75.0

# The rows start half a pitch inside the core's west edge and half a
# pitch above the band's lower edge (the south SRAM row's top with its
# halo), and run over the whole core.
origin = "core west edge + pitch/2, band lower edge + pitch/2"

# A point gets a group when at least this many logic cells have it as
# their nearest point, and it lies outside every SRAM's keep-out.
min_cells = 20

# Keep-out of an SRAM: its box grown by the halo, stretched to the die
# edge behind it and, across the channel, to its western neighbour in
# the row (or the core's west edge). The open south-east corner and the
# band stay open.
halo_um = 10.0

# The cover: every logic cell outside the keep-outs and the empty east
# end (east of the northern SRAM row's keep-out) has a spare of each
# combinational kind of the standard group within this distance
# (Manhattan, between cell centres). It is the pitch: the grid's worst
# distance of 75 um with 25 um for the spread of a group's cells round
# its point. Where the grid leaves cells uncovered, the stage adds edge
# groups (standard groups at the mean place of the uncovered cells).
reach_um = 100.0

# Wiring kept clear: no spare or tie cell lies under a met1 wire, or a
# via to met1, of a net on the worst path through any port, on one of
# the 50 worst setup or hold paths of any path group, or of a clock net
# (eco/spares/paths.tcl, scripts/protect_wires.py). The router would
# have to move such a net to reach the spare's pins, and the hand-off
# models and the block's worst paths would move with it.

# Kinds that the cover leaves out: the spare flop needs a free run of
# 11.5 um, which dense logic may not have near its point. Its distance
# is reported; a change that needs new state also needs a clock leaf
# and a chain position, and is planned apart.
cover_except = ["sky130_fd_sc_hd__sdfrtp_1"]

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# The tie cell of every group, and the level of each spare input
[tie]
cell = "sky130_fd_sc_hd__conb_1"
low = "LO"
high = "HI"
# Inputs tied high (inactive level); every other input is tied low
high_pins = ["sky130_fd_sc_hd__sdfrtp_1/RESET_B"]

# The cells of a standard group, by kind and count (17 spares)
[groups.standard]
"sky130_fd_sc_hd__a22o_1" = 2
"sky130_fd_sc_hd__inv_4" = 1
"sky130_fd_sc_hd__buf_4" = 1
"sky130_fd_sc_hd__buf_2" = 2
"sky130_fd_sc_hd__nand2_1" = 2
"sky130_fd_sc_hd__nor2_1" = 2
"sky130_fd_sc_hd__a21oi_1" = 1
"sky130_fd_sc_hd__o21ai_1" = 1
"sky130_fd_sc_hd__mux2_1" = 1
"sky130_fd_sc_hd__xor2_1" = 1
"sky130_fd_sc_hd__dlygate4sd3_1" = 1
"sky130_fd_sc_hd__sdfrtp_1" = 1

# A group of a gated region beside the interface region: one more
# delay cell. A point of G1 to G4 is beside the interface region when
# it lies within this distance of one of the interface region's flops.
[groups.hold]
extra = { "sky130_fd_sc_hd__dlygate4sd3_1" = 1 }
regions = ["G1", "G2", "G3", "G4"]
within_um = 200.0

# Port groups, beside the output registers of each edge, in addition
# to the grid: six more select gates each, so that a load enable in
# front of every output register of the edge (release 1.2's change)
# can be made of spares within the worst distance of its register,
# with an inverter and a buffer for the select.
[groups.port]
extra = { "sky130_fd_sc_hd__a22o_1" = 6 }

# The output registers of each edge: flops whose Q reaches an output
# port of the edge through buffers, inverters and delay cells only
[[port_edge]]
name = "west"
ports = ["frq_*"]

[[port_edge]]
name = "east"
ports = ["fs_*"]

[[port_edge]]
name = "south"
ports = ["cfg_*"]

# ------------------------------------------------------------------
# Capacity, as the check counts it
# ------------------------------------------------------------------

[capacity]
# Spares of the select kind within the worst distance plus the spread
# of each output register, one for each register (a matching), and
# one inverter and one buffer for the select within the same distance
# of the edge's registers' mean place
select_kind = "sky130_fd_sc_hd__a22o_1"
select_inverter = "sky130_fd_sc_hd__inv_4"
select_buffer = "sky130_fd_sc_hd__buf_4"

# Utilization with the spares counted: 46% +-1
utilization_min = 45.0
utilization_max = 47.0

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

[handoff]
# The port models with spares against those of the start, every arc, each
# corner: 10 ps. The spares touch no port path: no cell of a port path
# is moved or sized, and the tie nets are new nets among the existing
# wiring, so a port arc can change only by the coupling and detours of
# nets that the router moved (release 1.2's ECO moved 7 nets beside
# its own, and its models moved by at most 1.0 ps on the ports that it
# did not change). 10 ps is ten times that, and a fifteenth of release
# 1.2's own tolerance of 150 ps.
model_tolerance_ps = 10
