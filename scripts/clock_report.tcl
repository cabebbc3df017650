# ------------------------------------------------------------------
# clock_report.tcl: regional clock trees against their targets
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

set insertion_limit(IF) 1.8
set insertion_limit(G)  3.5
set skew_limit          0.6
set gated_share_limit   0.85

# A clock net with more loads than this has had no tree built on it
set unbuilt_fanout      128

set regions {IF G1 G2 G3 G4}
set gates   {G1 u_gate1.u_icg G2 u_gate2.u_icg G3 u_gate3.u_icg G4 u_gate4.u_icg}
set corners {slow fast}

# Region of each unit whose flops all sit in one region, and of each
# SRAM port, first match wins
set unit_regions {
    u_west_if.*                  IF
    u_gate_control.*             IF
    u_core_reset.*               IF
    u_fifo_reset.*               IF
    u_control.u_register_bank.*  IF
    u_frontend.u_interpolator.*  G1
    u_correlator.*               G2
    u_history*                   G3
    u_lanes.*                    G3
    u_tracking.*                 G4
}
set sram_regions {
    u_frontend.u_ring*/clk0      IF
    u_frontend.u_ring*/clk1      G1
    u_history*/clk0              G2
    u_history*/clk1              G3
    u_output.u_soft_ring*/clk0   G3
    u_output.u_soft_ring*/clk1   G4
}

# ------------------------------------------------------------------
# Design at both corners
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

set database $::env(CLOCK_DB)
read_db $database

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
        set routed 1
        break
    }
}

# A SPEF given as slow=FILE serves one corner, and a bare file both
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    foreach entry $::env(CLOCK_SPEF) {
        if {[regexp {^(\w+)=(.+)$} $entry -> corner file]} {
            read_spef -corner $corner $file
        } else {
            read_spef $entry
        }
    }
    set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {$routed} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin, from the timer's
# report because pin properties give the worst over all corners
proc clock_arrival {pin corner} {
    with_output_to_variable lines {report_arrival -scene $corner -digits 4 $pin}
    foreach line [split $lines "\n"] {
        if {[regexp {^\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $line -> late]} {
            return $late
        }
    }
    return ""
}

proc output_net {pin_name} {
    return [get_nets -of_objects [get_pins $pin_name]]
}

# Follows a clock net through buffers and inverters. Register and
# SRAM clock pins are the sinks, the regional gates end the trace,
# and any other load is kept apart.
proc trace_clock {start_net gate_cells} {
    set sinks  {}
    set others {}
    set stops  {}
    set widest 0
    set widest_net ""
    set nets [list $start_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] > $widest} {
            set widest     [llength $loads]
            set widest_net [get_full_name $net]
        }
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {$name in $gate_cells} {
                lappend stops $name
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
                lappend sinks [get_full_name $load]
            } else {
                lappend others [get_full_name $load]
            }
        }
    }
    return [list $sinks $others $stops $widest $widest_net]
}

set gate_cells [dict values $gates]

set traces(IF) [trace_clock [output_net u_core_mux.u_mux/X] $gate_cells]
dict for {region gate} $gates {
    set traces($region) [trace_clock [output_net $gate/GCLK] $gate_cells]
}

set failures {}
set tree_built 1
set widest 0
foreach region $regions {
    lassign $traces($region) sinks others stops fanout fanout_net
    set region_sinks($region) $sinks
    foreach pin $sinks {
        set sink_region($pin) $region
    }
    if {$fanout > $widest} {
        set widest     $fanout
        set widest_net $fanout_net
    }
    foreach pin $others {
        lappend failures "$region clock reaches $pin, which is neither a buffer, a register nor a gate"
    }
    if {$region eq "IF"} {
        foreach gate $gate_cells {
            if {$gate ni $stops} {
                lappend failures "$gate is not driven from the clk_core root"
            }
        }
    } elseif {[llength $stops]} {
        lappend failures "$region clock reaches another regional gate"
    }
}
if {$widest > $unbuilt_fanout} {
    set tree_built 0
    lappend failures "no clock tree: $widest_net drives $widest pins, so the figures are not measured"
}

# ------------------------------------------------------------------
# Flops behind the gates
# ------------------------------------------------------------------

set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_memory]} {
        lappend flops $cell
    }
}

set flop_count [llength $flops]
set gated_count 0
foreach region $regions {
    set region_flops($region) 0
}
foreach cell $flops {
    set name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    set pin [get_full_name $clock_pin]
    set region none
    if {[info exists sink_region($pin)]} {
        set region $sink_region($pin)
        incr region_flops($region)
        if {$region ne "IF"} {
            incr gated_count
        }
    }
    foreach {pattern expected} $unit_regions {
        if {[string match $pattern $name]} {
            if {$region ne $expected} {
                lappend failures "$name is clocked in [expr {$region eq "none" ? "no region" : $region}], its unit belongs to $expected"
            }
            break
        }
    }
}
set gated_share [expr {$flop_count ? double($gated_count) / $flop_count : 0.0}]
if {$gated_share < $gated_share_limit} {
    lappend failures [format "%.1f%% of the flops sit behind the gates, at least %.0f%% needed" \
        [expr {100.0 * $gated_share}] [expr {100.0 * $gated_share_limit}]]
}

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

set sram_pins {}
foreach cell [get_cells * -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        set name [get_full_name $pin]
        set region [expr {[info exists sink_region($name)] ? $sink_region($name) : "none"}]
        set expected "-"
        foreach {pattern value} $sram_regions {
            if {[string match $pattern $name]} {
                set expected $value
                break
            }
        }
        if {$expected ne "-" && $region ne $expected} {
            lappend failures "$name is clocked in $region, expected $expected"
        }
        lappend sram_pins [list $name $region $expected]
    }
}
set sram_pins [lsort -index 0 $sram_pins]

# ------------------------------------------------------------------
# Gate enables
# ------------------------------------------------------------------

foreach corner $corners {
    dict for {region gate} $gates {
        foreach {side kind} {max setup min hold} {
            set ends [find_timing_paths -to [get_pins $gate/GATE] -path_delay $side -scenes $corner]
            if {[llength $ends]} {
                set slack($region,$kind,$corner) [get_property [lindex $ends 0] slack]
                set start [get_property [lindex $ends 0] startpoint]
                set enable_flop($region) [get_full_name [get_cells -of_objects $start]]
            } else {
                set slack($region,$kind,$corner) ""
                if {$tree_built} {
                    lappend failures "$gate/GATE has no $kind check at $corner"
                }
            }
        }
    }
}

# ------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------

# The tree is measured without the on-chip variation derates, so that
# its figures compare with the planned latencies
unset_timing_derate

foreach corner $corners {
    foreach region $regions {
        set latest  -1e9
        set earliest 1e9
        foreach pin $region_sinks($region) {
            set arrival [clock_arrival [get_pins $pin] $corner]
            if {$arrival eq ""} {
                lappend failures "$pin has no clock arrival at $corner"
                continue
            }
            set latest   [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
        }
        if {![llength $region_sinks($region)]} {
            lappend failures "$region has no clock sinks"
            set latest   0.0
            set earliest 0.0
        }
        set insertion($region,$corner) $latest
        set skew($region,$corner) [expr {$latest - $earliest}]
    }
}

# ------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------

proc judge {measured limit above} {
    if {!$::tree_built} {
        return "not measured"
    }
    if {$measured eq ""} {
        return "FAIL"
    }
    if {$above ? $measured > $limit : $measured < $limit} {
        return "FAIL"
    }
    return "pass"
}

foreach region $regions {
    set limit [expr {$region eq "IF" ? $insertion_limit(IF) : $insertion_limit(G)}]
    set insertion_target($region) $limit
    foreach corner $corners {
        set verdict [judge $insertion($region,$corner) $limit 1]
        set insertion_verdict($region,$corner) $verdict
        if {$verdict eq "FAIL"} {
            lappend failures [format "%s insertion %.3f ns at %s, limit %.2f ns" \
                $region $insertion($region,$corner) $corner $limit]
        }
        set verdict [judge $skew($region,$corner) $skew_limit 1]
        set skew_verdict($region,$corner) $verdict
        if {$verdict eq "FAIL"} {
            lappend failures [format "%s skew %.3f ns at %s, limit %.2f ns" \
                $region $skew($region,$corner) $corner $skew_limit]
        }
    }
}
dict for {region gate} $gates {
    foreach kind {setup hold} {
        foreach corner $corners {
            set verdict [judge $slack($region,$kind,$corner) 0.0 0]
            set slack_verdict($region,$kind,$corner) $verdict
            if {$verdict eq "FAIL" && $slack($region,$kind,$corner) ne ""} {
                lappend failures [format "%s enable %s slack %.3f ns at %s" \
                    $gate $kind $slack($region,$kind,$corner) $corner]
            }
        }
    }
}

# ------------------------------------------------------------------
# Text report
# ------------------------------------------------------------------

proc figure {value} {
    if {!$::tree_built || $value eq ""} {
        return "-"
    }
    return [format "%.3f" $value]
}

set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
set report [open $out_dir/clock_report.txt w]

puts $report "database    $database"
puts $report "parasitics  $parasitics"
puts $report "clocks      propagated"
puts $report "slow        [file tail [lindex $::env(SLOW_LIBS) 0]]"
puts $report "fast        [file tail [lindex $::env(FAST_LIBS) 0]]"
if {$tree_built} {
    puts $report "tree        built, widest clock net $widest_net with $widest pins"
} else {
    puts $report "tree        NOT BUILT, $widest_net drives $widest pins, timing figures not measured"
}
puts $report ""
puts $report "Insertion is the latest rising clock arrival at a region's clock pins, and skew the spread"
puts $report "of those arrivals, both in ns and without derates."
puts $report ""
puts $report [format "%-6s %6s %6s %4s %-6s %9s %6s %-12s %6s %6s %-12s" \
    region sinks flops sram corner insertion limit verdict skew limit verdict]
foreach region $regions {
    set sram_count 0
    foreach entry $sram_pins {
        if {[lindex $entry 1] eq $region} {
            incr sram_count
        }
    }
    foreach corner $corners {
        puts $report [format "%-6s %6d %6d %4d %-6s %9s %6.2f %-12s %6s %6.2f %-12s" \
            $region [llength $region_sinks($region)] $region_flops($region) $sram_count $corner \
            [figure $insertion($region,$corner)] $insertion_target($region) $insertion_verdict($region,$corner) \
            [figure $skew($region,$corner)] $skew_limit $skew_verdict($region,$corner)]
    }
}

puts $report ""
puts $report "Enable slack is that of the clock gating check at each gate's GATE pin, in ns and with"
puts $report "the derates of the constraints."
puts $report ""
puts $report [format "%-14s %-40s %-6s %8s %-12s %8s %-12s" gate "enable flop" corner setup verdict hold verdict]
dict for {region gate} $gates {
    set enable [expr {[info exists enable_flop($region)] ? $enable_flop($region) : "-"}]
    foreach corner $corners {
        puts $report [format "%-14s %-40s %-6s %8s %-12s %8s %-12s" $gate $enable $corner \
            [figure $slack($region,setup,$corner)] $slack_verdict($region,setup,$corner) \
            [figure $slack($region,hold,$corner)] $slack_verdict($region,hold,$corner)]
    }
}

puts $report ""
puts $report [format "flops behind the gates  %d of %d, %.1f%%, limit %.0f%%" \
    $gated_count $flop_count [expr {100.0 * $gated_share}] [expr {100.0 * $gated_share_limit}]]

puts $report ""
puts $report [format "%-40s %-8s %-8s" "SRAM clock pin" region expected]
foreach entry $sram_pins {
    puts $report [format "%-40s %-8s %-8s" {*}$entry]
}

puts $report ""
foreach failure $failures {
    puts $report "FAIL  $failure"
}
if {[llength $failures]} {
    puts $report "clock report: FAIL, [llength $failures] of the checks missed"
} else {
    puts $report "clock report: pass"
}
close $report

# ------------------------------------------------------------------
# Summary for scripts
# ------------------------------------------------------------------

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_number {value} {
    if {!$::tree_built || $value eq ""} {
        return null
    }
    return [format "%.4f" $value]
}

set region_items {}
foreach region $regions {
    set corner_items {}
    foreach corner $corners {
        lappend corner_items [format "%s: {\"insertion\": %s, \"skew\": %s}" [json_string $corner] \
            [json_number $insertion($region,$corner)] [json_number $skew($region,$corner)]]
    }
    lappend region_items [format "%s: {\"sinks\": %d, \"flops\": %d, \"insertion_limit\": %s, %s}" \
        [json_string $region] [llength $region_sinks($region)] $region_flops($region) \
        $insertion_target($region) [join $corner_items ", "]]
}
set gate_items {}
dict for {region gate} $gates {
    set corner_items {}
    foreach corner $corners {
        lappend corner_items [format "%s: {\"setup\": %s, \"hold\": %s}" [json_string $corner] \
            [json_number $slack($region,setup,$corner)] [json_number $slack($region,hold,$corner)]]
    }
    set enable [expr {[info exists enable_flop($region)] ? $enable_flop($region) : ""}]
    lappend gate_items [format "%s: {\"cell\": %s, \"enable\": %s, %s}" [json_string $region] [json_string $gate] \
        [json_string $enable] [join $corner_items ", "]]
}
set sram_items {}
foreach entry $sram_pins {
    lassign $entry pin region expected
    lappend sram_items [format "{\"pin\": %s, \"region\": %s, \"expected\": %s}" \
        [json_string $pin] [json_string $region] [json_string $expected]]
}

set summary [open $out_dir/clock_summary.json w]
puts $summary "{"
puts $summary "  \"database\": [json_string $database],"
puts $summary "  \"parasitics\": [json_string $parasitics],"
puts $summary "  \"tree_built\": [expr {$tree_built ? "true" : "false"}],"
puts $summary "  \"skew_limit\": $skew_limit,"
puts $summary "  \"regions\": {[join $region_items ", "]},"
puts $summary "  \"gates\": {[join $gate_items ", "]},"
puts $summary [format "  \"flops\": {\"total\": %d, \"gated\": %d, \"share\": %.4f, \"limit\": %s}," \
    $flop_count $gated_count $gated_share $gated_share_limit]
puts $summary "  \"srams\": \[[join $sram_items ", "]\],"
puts $summary "  \"failures\": \[[join [lmap failure $failures {json_string $failure}] ", "]\],"
puts $summary "  \"pass\": [expr {[llength $failures] ? "false" : "true"}]"
puts $summary "}"
close $summary

set report [open $out_dir/clock_report.txt r]
puts -nonewline [read $report]
close $report

if {[llength $failures]} {
    exit 1
}
