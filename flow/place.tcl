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
# Flops held by their pins
# ------------------------------------------------------------------

# Two groups of flops are held in boxes during global placement: the
# ungated clk_core flops at the west end of the band, where the trunk's
# first tap reaches them with a short tree, and the clk_cfg flops of
# the register port at its pins in the free south-east corner. Other
# cells may share the boxes. The FIFO stays with the output logic,
# whose clock region it shares, since held at the east edge it drew
# that region out to twice its span.
source $::env(FLOW_DIR)/clocks.tcl
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [expr {[$core xMin] / double([dbu])}]
set core_y0 [expr {[$core yMin] / double([dbu])}]
set core_x1 [expr {[$core xMax] / double([dbu])}]
set east_third [expr {[$die xMax] / double([dbu]) * 2.0 / 3.0}]
lassign [band_limits] band_y0 band_y1
set middle [expr {($band_y0 + $band_y1) / 2.0}]

proc hold_flops {name pins x0 y0 x1 y1} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach pin $pins {
        set inst [$block findInst [file dirname $pin]]
        if {![[$inst getMaster] isBlock]} {
            $group addInst $inst
        }
    }
    puts [format "place: %4d flops held in %s, %.0f %.0f to %.0f %.0f um" \
        [llength [$group getInsts]] $name $x0 $y0 $x1 $y1]
    return [list $group $region]
}

# The clk_core and clk_fs muxes stand by their pins, and their first
# tree stages beside them. Buffers only may use these corners.
lassign $clock_keepout width height
soft_blockage $core_x0 [expr {$middle - $height / 2.0}] [expr {$core_x0 + $width}] [expr {$middle + $height / 2.0}]
soft_blockage [expr {$core_x1 - $width}] [expr {$middle - $height / 2.0}] $core_x1 [expr {$middle + $height / 2.0}]

set sinks [region_sinks]
lassign $interface_box width height
set held [list [hold_flops interface [dict get $sinks IF] \
    $core_x0 [expr {$middle - $height / 2.0}] [expr {$core_x0 + $width}] [expr {$middle + $height / 2.0}]]]
lassign $register_port_box width height
lappend held [hold_flops register_port [dict get $sinks clk_cfg] \
    $east_third $core_y0 [expr {$east_third + $width}] [expr {$core_y0 + $height}]]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# The legalizer keeps every cell outside a group out of its region,
# port and clock buffers too, so the regions go once the flops stand
foreach pair $held {
    lassign $pair group region
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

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
