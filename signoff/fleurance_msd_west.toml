# ------------------------------------------------------------------
# fleurance_msd_west.toml: sign-off configuration of release 1.2, the
# west port's word hold as a functional ECO on release 1.1
# ------------------------------------------------------------------

# Release 1.2: release 1.1's routed database with the fan-in cones of
# the west port's 21 frequency-word registers put in by the ECO stage
# (eco/west). Its locked limits time capture on the shift clock with
# every port at half the test period; the shared part gives func and
# shift, the SRAM views, the interface region, scan and crossings.
include = ["signoff/fleurance_msd_west.limits.toml", "signoff/fleurance_msd.common.toml"]

# The 1.2 RTL with the testbench: release 1.1's files with the west
# interface of rtl/release_1_2. design.json stays release 1.1's.
design = "designs/fleurance_msd_west.json"

[files]
# The 1.2 RTL synthesized with release 1.1's settings, from which the
# ECO took its patch
synth = "build/west/synth/fleurance_msd.v"
def   = "build/west/eco/fleurance_msd.def"
gds   = "build/west/final/fleurance_msd.gds"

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
# What the ECO keeps
# ------------------------------------------------------------------

# The start is release 1.1's routed DEF, built in the same run. The
# patch adds cells only: the 21 registers keep their names, cells,
# places, clock pins and scan connections, and no start cell is
# removed, moved or resized. Fill and decap make way for the new cells
# and are placed again around them.
[frozen]
start = "build/capture/eco/fleurance_msd.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
