# ------------------------------------------------------------------
# fleurance_msd_spares.toml: sign-off configuration of release 1.x,
# the routed block with its spare cells
# ------------------------------------------------------------------

# The flow's final database after the capture stage, with the spare
# groups that the spare stage (eco/spares) places and ties. The shared
# part gives func and shift, the SRAM views, the interface region, scan
# and crossings.
include = ["signoff/fleurance_msd_spares.limits.toml", "signoff/fleurance_msd.common.toml"]

design = "design.json"

[files]
# The spares add no function
synth = "build/flow/synth/fleurance_msd.v"
def   = "build/spares/eco/fleurance_msd.def"
gds   = "build/spares/final/fleurance_msd.gds"

# ------------------------------------------------------------------
# Capture mode
# ------------------------------------------------------------------

# scan_mode at 1 and scan_en at 0: every root on scan_clk, every scan
# flop on D, the reset synchronizers bypassed. The clock and the port
# budgets of the mode stand in the locked limits.
[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# In capture the scan-mode bypass takes each reset port straight to the
# reset pins of its flops, which then run on scan_clk. The ports are
# timed there at the test budget, by recovery and removal, so the
# crossing entries of the functional mode do not apply.
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_core_n", "rst_fs_n", "rst_cfg_n"]
reason = "reset ports through the scan-mode bypass in capture, timed as ports on scan_clk by recovery and removal at the test budget"

# ------------------------------------------------------------------
# What the spares keep
# ------------------------------------------------------------------

# The start is the capture stage's final DEF, built in the same run.
# The spare stage adds cells only, in free sites (fill and decap make way
# and are placed again); no start cell is removed, moved or resized.
# The clock-tree item counts every cell with a clock pin, whatever
# drives it, so each spare flop (its clock pin tied low to its group's
# tie cell, on no tree and no chain) shows as an added cell of the
# tree; those flops, and nothing else, are named here.
[frozen]
start  = "build/capture/eco/fleurance_msd.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*_sdfrtp_1_*"]
reason = "spare flops: clock pin tied low to the group's tie cell, on no clock tree and no scan chain; the clock-tree item counts every cell with a clock pin"
