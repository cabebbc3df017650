# ------------------------------------------------------------------
# fleurance_msd_capture.toml: sign-off configuration of the capture
# ECO on the released block
# ------------------------------------------------------------------

# Release 1.1: the released routed database with capture mode timed
# and closed by the ECO stage. The locked limits and the shared part
# are the same as for release 1.0; the capture mode and its targets
# stand here.
include = ["signoff/fleurance_msd.limits.toml", "signoff/fleurance_msd.common.toml"]
design  = "design.json"

# The layout folder can be pointed at the released block with
# -D layout=build/flow/eco -D gds=build/flow/final/fleurance_msd.gds,
# which times capture on it before the change
[vars]
layout = "build/capture/eco"
gds    = "build/capture/final/fleurance_msd.gds"

[files]
synth = "build/flow/synth/fleurance_msd.v"
def   = "$layout/fleurance_msd.def"
gds   = "$gds"

# ------------------------------------------------------------------
# Capture mode
# ------------------------------------------------------------------

# scan_mode at 1 and scan_en at 0: every root on scan_clk, every scan
# flop on D, the reset synchronizers bypassed
[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# The test clock as in shift
[[timing.clock]]
name           = "scan_clk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.33]

# Every timed port at half the test period, as in shift
[[timing.port]]
name       = ["*"]
modes      = ["capture"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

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

# The ECO may add and resize cells on data paths only. The fill and
# decap cells make way for new cells and are placed again around them;
# the check does not count them as placed cells (run r14).
# The start is the released routed database as its DEF, which the
# sign-off command's reader takes.
[frozen]
start  = "build/flow/eco/fleurance_msd.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
