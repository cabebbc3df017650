# ------------------------------------------------------------------
# place.tcl: timing-driven global and detailed placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/scan/$::env(DESIGN).odb
read_sdc $::env(FUNC_SDC)

# The test controls are left free here. Held at 0, they would let
# placement rewire SCD pins as unused, and shift paths would get no
# repair.
unset_case_analysis [get_ports {scan_mode scan_en}]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# conb_1 abutting some cells breaks npc.2 on sky130
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# Pins move to their nearest cells within their regions
source $::env(FLOW_DIR)/pins.tcl

# Scan chains are stitched by location at this point, once a
# stitching script stands beside this one
set stitch $::env(FLOW_DIR)/stitch.tcl
if {[file exists $stitch]} {
    source $stitch
}

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Placement adds buffers, which need their supplies
connect_supplies

source $::env(FLOW_DIR)/checks.tcl

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db      $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def     $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v
