# ------------------------------------------------------------------
# summary.tcl: slack, limits and clock regions of a stage
# ------------------------------------------------------------------

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)
set corners [concat $slow_scenes $fast_scenes]

# ------------------------------------------------------------------
# Clock regions
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/clocks.tcl

set regions [region_sinks]
set clock_lines {}
dict for {region pins} [lsort -stride 2 -index 0 $regions] {
    foreach corner $corners {
        set times {}
        foreach pin $pins {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} continue
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend clock_lines [format "  %-9s %-10s %5d  %6.3f  %6.3f  %6.3f  %6.3f" \
            $region $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set cells 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [master_area $master]}]
}

set summary [open $reports/summary.rpt w]
puts $summary [format "cells             %d, %.0f um2 without taps, fill and macros" $cells $area]
foreach corner $corners {
    puts $summary ""
    puts $summary "scene $corner"
    foreach side {max min} name {setup hold} {
        set worst [sta::worst_slack -$side -corner $corner]
        set total [sta::total_negative_slack -$side -corner $corner]
        set failing [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
        puts $summary [format "  %-6s wns %8.3f ns  tns %10.3f ns  %5d endpoints failing" $name $worst $total $failing]
    }
}
puts $summary ""
puts $summary [format "slew failing      %d pins" [sta::max_slew_violation_count]]
puts $summary [format "cap failing       %d pins" [sta::max_capacitance_violation_count]]
puts $summary [format "fanout failing    %d pins" [sta::max_fanout_violation_count]]
puts $summary ""
puts $summary "clock arrival at register pins (ns)"
puts $summary "  region    scene      sinks     min    mean     max    skew"
foreach line $clock_lines {
    puts $summary $line
}
close $summary

report_clock_skew -digits 3            > $reports/clock_skew.rpt
report_clock_latency -digits 3        >> $reports/clock_skew.rpt
foreach scene $corners {
    report_checks -path_delay max -corner $scene -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/setup_$scene.rpt
    report_checks -path_delay min -corner $scene -group_path_count 10 -endpoint_path_count 1 \
        -digits 3 > $reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
