# ------------------------------------------------------------------
# groute.tcl: global routing, antenna and timing repair
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(BUILD_DIR)/cts/$::env(DESIGN).odb
set_mode func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_mode scan_en}]
source $::env(FLOW_DIR)/shift.tcl

source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# ------------------------------------------------------------------
# Timing repair on the routes
# ------------------------------------------------------------------

# The full setup repair, not the few-cell one of release 1.x. The
# derivative's global routes open about 2.6 ns short on some 3,000
# ends, and the few-cell repair took that for out of reach and stopped
# after two small steps at -1.7 ns. The global routes also read setup
# 0.75 to 0.94 ns worse than the routed block on three passes, so a
# repair to the flow's margin here left 47.1% of the fixed outline in
# cells against 46%. It stops 0.6 ns short of the margin in this
# estimate instead (run r23).
set groute_setup_margin -0.6

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# A margin below the rule's ratios keeps nets that the detailed
# router lengthens within it
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "groute: $antennas nets break antenna rules on the global routes"

# ------------------------------------------------------------------
# Decap and fill
# ------------------------------------------------------------------

# The gaps that the padding leaves beside each conb_1 get plain fill,
# since a decap there could break npc.2 like any other cell. The
# padding is then lifted, so that the check takes the fill as legal.
set block [ord::get_db_block]
set fill  [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site  [$fill getWidth]
set rows  [$block getRows]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    lassign [$inst getLocation] x y
    foreach {side offset} [list left [expr {-$site}] right [[$inst getMaster] getWidth]] {
        set inside 0
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x + $offset && $x + $offset + $site <= [$box xMax]} {
                set inside 1
            }
        }
        if {!$inside} continue
        set filler [odb::dbInst_create $block $fill "conb_fill_${side}_[$inst getId]"]
        $filler setOrient [$inst getOrient]
        $filler setLocation [expr {$x + $offset}] $y
        $filler setPlacementStatus PLACED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

# Placed ahead of detailed routing, so that the router sees them
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/summary.tcl

write_db  $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
