# ------------------------------------------------------------------
# config.mk: design settings shared by the flow
# ------------------------------------------------------------------

DESIGN_NAME   = fleurance_msd
PLATFORM      = sky130hd
VERILOG_FILES = $(wildcard rtl/*.sv)
SDC_FILE      = constraints/func.sdc
