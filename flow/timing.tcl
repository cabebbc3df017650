# ------------------------------------------------------------------
# timing.tcl: slow-corner timing of the placed block
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/place/$::env(DESIGN).odb
read_sdc $::env(FUNC_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------
# Planned clock insertion
# ------------------------------------------------------------------

# Clocks are still ideal here. The planned insertion delays are put on
# the sinks so that paths between the ungated and the gated regions
# see the late gated clocks as the built tree will have them.
set gated_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {__(clk)?(buf|inv)_} [get_property $cell ref_name]]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend gated_pins [get_full_name $load]
            }
        }
    }
}

set core_pins [lmap pin [all_registers -clock clk_core -edge_triggered -clock_pins] {get_full_name $pin}]
foreach pin $gated_pins {
    set gated($pin) 1
}
set root_pins {}
foreach pin $core_pins {
    if {![info exists gated($pin)]} {
        lappend root_pins $pin
    }
}
set core_count [llength $core_pins]
set gated_count [expr {$core_count - [llength $root_pins]}]

# Port budgets count from the mean arrival at the clk_core registers,
# so the clock itself takes the mean and each sink its region's value
set core_mean [expr {($root_insertion * [llength $root_pins] + $gated_insertion * $gated_count) / double($core_count)}]
set_clock_latency $core_mean      [get_clocks clk_core]
set_clock_latency $root_insertion [get_clocks {clk_fs clk_cfg}]
set_clock_latency $root_insertion [get_pins $root_pins]
set_clock_latency $gated_insertion [get_pins $gated_pins]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set reports $::env(STAGE_DIR)

report_wns -digits 3  > $reports/slack.rpt
report_tns -digits 3 >> $reports/slack.rpt

report_checks -path_delay max -group_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/worst_path.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set summary [open $reports/summary.rpt w]
puts $summary "corner            ss_100C_1v60"
puts $summary [format "clk_core sinks    %d ungated at %.2f ns, %d gated at %.2f ns, mean %.2f ns" \
    [llength $root_pins] $root_insertion $gated_count $gated_insertion $core_mean]
puts $summary [format "setup wns         %.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup tns         %.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "hold wns          %.3f ns" [sta::worst_slack -min]]
puts $summary [format "hold tns          %.3f ns" [sta::total_negative_slack -min]]
foreach side {max min} {
    set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts $summary [format "%-17s %d endpoints" "[dict get {max setup min hold} $side] failing" [llength $failing]]
}
puts $summary [format "slew failing      %d pins" [sta::max_slew_violation_count]]
puts $summary [format "cap failing       %d pins" [sta::max_capacitance_violation_count]]
puts $summary ""
puts $summary "worst setup endpoints"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [format "  %8.3f  %-60s -> %s" \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $summary
