# ------------------------------------------------------------------
# fleurance_msd_x8.toml: sign-off configuration of the derivative
# ------------------------------------------------------------------

# The full-rate derivative at LANES = 8, functional, shift and capture
# modes all timed by the flow. The build folder can be pointed at a
# trial build with -D build=FOLDER.
include = ["signoff/fleurance_msd_x8.limits.toml"]
design  = "designs/fleurance_msd_x8.json"

# The mutant proof on a block of this size stops undecided within the
# default time-out, and so does every survivor's replacement analysis
patience = 10

[vars]
build = "build/x8"

[files]
synth = "$build/synth/fleurance_msd.v"
def   = "$build/eco/fleurance_msd.def"
gds   = "$build/final/fleurance_msd.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# scan_mode at 1 and scan_en at 0: every root on scan_clk, every scan
# flop on D, the reset synchronizers bypassed
[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------

# Run-time copies: the LEF gains ANTENNAGATEAREA on every input pin and
# the Liberty loses the 0.04 ns slew limit on address and mask pins
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = { typical = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib   = { typical = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib" }
model = ["sim/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = [
    "u_frontend.u_ring0.u_macro/addr0*", "u_frontend.u_ring0.u_macro/addr1*", "u_frontend.u_ring0.u_macro/wmask0*",
    "u_frontend.u_ring1.u_macro/addr0*", "u_frontend.u_ring1.u_macro/addr1*", "u_frontend.u_ring1.u_macro/wmask0*",
    "u_history0.u_macro/addr0*", "u_history0.u_macro/addr1*", "u_history0.u_macro/wmask0*",
    "u_history1.u_macro/addr0*", "u_history1.u_macro/addr1*", "u_history1.u_macro/wmask0*",
    "u_history2.u_macro/addr0*", "u_history2.u_macro/addr1*", "u_history2.u_macro/wmask0*",
    "u_history3.u_macro/addr0*", "u_history3.u_macro/addr1*", "u_history3.u_macro/wmask0*",
    "u_output.u_soft_ring.u_macro/addr0*", "u_output.u_soft_ring.u_macro/addr1*", "u_output.u_soft_ring.u_macro/wmask0*",
]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no sky130_fd_sc_hd cell meets; the SDC's 0.75 ns limit holds them instead"

# ------------------------------------------------------------------
# Interface region
# ------------------------------------------------------------------

# The interface region taps the clk_core trunk ahead of the four gated
# regions, as in release 1.x, so its registers are clocked about 1.7 ns
# before the clock's mean arrival. The scan-mode reset bypass makes
# every reset pin a port path in both test modes.
[[timing.offset]]
name   = ["u_west_if.*", "u_control.u_register_bank.*", "u_gate_control.*", "u_core_reset.*", "u_fifo_reset.*",
          "u_frontend.write_pointer*", "u_frontend.ring_overflow*"]
reason = "registers of the interface region on the early ungated tap of clk_core, which the clock plan places ahead of the gated regions so that the west port registers see a short clock path; their budgets are timed against the mean arrival like every port, and the repair holds the paths that the early launch shortens"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# In functional mode scan_en holds the chains still, and the scan pins
# are timed on clk_core at the same share as in the test modes
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# Where a chain passes from one clock root or tap into another
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock roots (clk_core, clk_cfg, clk_fs) or from the early ungated clk_core tap into a gated region"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_cfg_port.port_request", "u_control.u_register_bank.core_ack",
          "u_output.u_fifo.flushed", "u_output.u_fifo.read_gray", "u_output.u_fifo.write_gray"]
reason = "register request and acknowledge of the four-phase handshake, the FIFO's flush flag and its Gray pointers"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_cfg_port.port_addr", "u_control.u_cfg_port.port_wdata", "u_control.u_cfg_port.port_write"]
reason = "request fields held stable by the handshake and used in clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_register_bank.core_rdata"]
to     = ["u_control.u_cfg_port.cfg_rdata"]
reason = "read data held in clk_core until the handshake ends and taken in clk_cfg on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_output.u_fifo.entries"]
to     = ["u_output.u_fifo.out_data"]
reason = "FIFO words, read in clk_fs only where the synchronized write pointer shows them written"

# The core reset synchronizer's second stage is released only once the
# clk_fs side has flushed the FIFO, so its structure is not the plain
# two-stage chain that the check traces. Its behaviour is tested by the
# testbench's resets run.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_core_reset.first_stage"]
reason = "first stage of the core reset synchronizer, which has no asynchronous reset: the reset is asserted and released on clk_core edges so that flops outside the core reset, which have core flops in their input cones, never see it act between edges; the second stage, on the same clock, also waits for the synchronized flush flag on release"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_west_if.frq_valid", "u_west_if.frq_channel", "u_west_if.frq_word"]
reason = "the west port's valid flag, cleared at once by the pin as fs_valid and cfg_ack are by their own resets, so that it is low from the start of a reset whatever state the core reset synchronizer starts from; the pin rises while the core reset still holds the flag's D at 0, for at least two clk_core edges. Channel and word load only while the pin is high, so that they hold from the fall until the core reset clears them on an edge; a fall inside their setup window can load part of a word, while the flag is already low. Tested by make power-up and the testbench's resets run"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_output.u_core_sync.first_stage"]
reason = "the core reset's copy in clk_fs, which empties the FIFO's read side"

[[crossing]]
scheme = "reset"
from   = ["rst_fs_n"]
to     = ["u_fs_reset.first_stage", "u_fs_reset.second_stage", "u_fifo_reset.u_sync.first_stage"]
reason = "clk_fs reset synchronizer and its copy in clk_core for the FIFO's write side"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_cfg_reset.first_stage", "u_cfg_reset.second_stage"]
reason = "clk_cfg reset synchronizer"

# In capture the scan-mode bypass takes each reset port straight to the
# reset pins of its flops, which then run on scan_clk. The ports are
# timed there at the test budget, by recovery and removal, so the
# crossing entries of the functional mode do not apply.
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_core_n", "rst_fs_n", "rst_cfg_n"]
reason = "reset ports through the scan-mode bypass in capture, timed as ports on scan_clk by recovery and removal at the test budget"
