# ------------------------------------------------------------------
# config.mk: design settings of the full-rate derivative
# ------------------------------------------------------------------

DESIGN_NAME   = fleurance_msd
PLATFORM      = sky130hd
SDC_FILE      = constraints/func.sdc

# The RTL is the list of the derivative's design file. Until that file
# exists, the release list stands in for it at LANES = 8, and
# DESIGN_FILE=design.json asks for the same by name.
DESIGN_FILE  ?= $(firstword $(wildcard designs/fleurance_msd_x8.json) design.json)
VERILOG_FILES := $(shell python3 scripts/design_files.py $(DESIGN_FILE))
