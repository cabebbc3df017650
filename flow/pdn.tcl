# ------------------------------------------------------------------
# pdn.tcl: met4 and met5 grid with SRAM connections
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/floorplan/$::env(DESIGN).odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAM supply rings are on met4, so the met5 straps that cross
# each SRAM drop vias onto them and the core met4 straps stop at the
# halo
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $ring_master $soft_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
