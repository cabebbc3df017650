# ------------------------------------------------------------------
# fleurance_msd.toml: sign-off configuration of the block
# ------------------------------------------------------------------

# Release 1.0: the block as the flow builds it, in functional mode and
# scan shift
include = ["signoff/fleurance_msd.limits.toml", "signoff/fleurance_msd.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/fleurance_msd.v"
def   = "build/flow/eco/fleurance_msd.def"
gds   = "build/flow/final/fleurance_msd.gds"
