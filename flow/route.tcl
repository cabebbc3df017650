# ------------------------------------------------------------------
# route.tcl: detailed routing and final views
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(BUILD_DIR)/groute/$::env(DESIGN).odb
set_mode func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_mode scan_en}]
source $::env(FLOW_DIR)/shift.tcl

source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

set top_layer [lindex [split $signal_layers -] 1]
detailed_route \
    -output_drc $::env(STAGE_DIR)/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations \
    -verbose 1

set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "route: $antennas nets break antenna rules"

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

# The views are written before any extraction, which drops the
# router's patches
write_db      $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def     $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v

set violations 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
    set channel [open $::env(STAGE_DIR)/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $violations violations left by the router"
