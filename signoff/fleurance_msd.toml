# ------------------------------------------------------------------
# fleurance_msd.toml: sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/fleurance_msd.limits.toml"
design  = "design.json"

# Placed layout until the routed database exists
[files]
synth = "build/flow/synth/fleurance_msd.v"
def   = "build/flow/place/fleurance_msd.def"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------

# Run-time copies: the LEF gains ANTENNAGATEAREA on every input pin and
# the Liberty loses the 0.04 ns slew limit on address and mask pins
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib   = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib" }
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
# Scan
# ------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"
