# ------------------------------------------------------------------
# figures.tcl: timing figures of the west port ECO, before and after
# ------------------------------------------------------------------

# Every clocked instance by the part of the clock network that reaches
# it: IF for the ungated interface tap of clk_core, G1 to G4 for the
# gated regions, clk_cfg and clk_fs for the other roots. A clock gate
# takes the region of its own clock input. Keys are written without
# the database's escapes, as the timer names instances.
proc clocked_regions {} {
    global scan_roots
    set block [ord::get_db_block]
    set regions {}
    foreach port $scan_roots {
        set nets [list [[$block findBTerm $port] getNet] [expr {$port eq [lindex $scan_roots 0] ? "IF" : $port}]]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net region]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set key    [string map {\\ {}} [$inst getName]]
                if {[regexp {__s?dlclkp_} $master]} {
                    dict set regions $key $region
                    regexp {u_gate(\d+)} [$inst getName] -> number
                    lappend nets [[$inst findITerm GCLK] getNet] "G$number"
                } elseif {[regexp {__(clk)?(buf|inv|mux2|dlygate|clkdlybuf)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet] $region
                        }
                    }
                } else {
                    dict set regions $key $region
                }
            }
        }
    }
    return $regions
}

# The instance of a pin, or "port NAME" for a port
proc west_owner {object} {
    set name [get_full_name $object]
    set slash [string last / $name]
    if {$slash < 0} {
        return "port $name"
    }
    return [string range $name 0 [expr {$slash - 1}]]
}

proc west_region {object} {
    global regions
    set owner [west_owner $object]
    if {[string match "port *" $owner]} {
        return port
    }
    if {[dict exists $regions $owner]} {
        return [dict get $regions $owner]
    }
    return unclocked
}

# Endpoints under the margins in any scene
proc west_misses {setup_margin hold_margin} {
    global slow_scenes fast_scenes
    set count 0
    foreach scene [concat $slow_scenes $fast_scenes] {
        foreach side {max min} margin [list $setup_margin $hold_margin] {
            incr count [llength [find_timing_paths -path_delay $side -corner $scene -slack_max $margin \
                -group_path_count 1000000 -endpoint_path_count 1]]
        }
    }
    return $count
}

# The worst path into one pin in one scene: slack, start and its region
proc west_path {pin side scene} {
    set paths [find_timing_paths -path_delay $side -corner $scene -to $pin -group_path_count 1 \
                   -endpoint_path_count 1 -slack_max 1e9]
    if {![llength $paths]} {
        return [list "" "(no path)" ""]
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    return [list [get_property $path slack] [west_owner $start] [west_region $start]]
}

# Figures of a state of the block:
#  1. each scene's worst slack, total negative slack and failing
#     endpoints, setup and hold
#  2. the port registers' D pins: setup at the slow corner and hold at
#     the fast one, in each mode, with the start of the worst path, and
#     after them the same for the registers in others (frq_valid's,
#     whose D net is the select)
#  3. the interface region's other endpoints: worst setup at the slow
#     corner and worst hold at the fast one, in each mode
proc west_figures {file title port_registers others} {
    global slow_scenes fast_scenes
    set channel [open $file w]
    puts $channel $title
    puts $channel ""
    puts $channel [format "%-13s %-6s %9s %11s %9s" scene check worst tns failing]
    foreach scene [concat $slow_scenes $fast_scenes] {
        foreach side {max min} name {setup hold} {
            set worst [sta::worst_slack -$side -corner $scene]
            set total [sta::total_negative_slack -$side -corner $scene]
            set failing [llength [find_timing_paths -path_delay $side -corner $scene -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1]]
            puts $channel [format "%-13s %-6s %9.3f %11.3f %9d" $scene $name $worst $total $failing]
        }
    }

    set keys {}
    foreach register $port_registers {
        dict set keys [string map {\\ {}} $register] 1
    }
    foreach {slow fast mode} [list [lindex $slow_scenes 0] [lindex $fast_scenes 0] func \
                                   shift_slow shift_fast shift capture_slow capture_fast capture] {
        puts $channel ""
        puts $channel "$mode: the port registers' D pins, setup at $slow and hold at $fast"
        puts $channel [format "  %-36s %9s %-10s %9s %-10s  %s" register setup from hold from "start of the worst setup path"]
        set worst_setup 1e9
        set worst_hold 1e9
        foreach register $port_registers {
            set key [string map {\\ {}} $register]
            set pin [get_pins "$key/D"]
            lassign [west_path $pin max $slow] setup start region
            lassign [west_path $pin min $fast] hold hold_start hold_region
            puts $channel [format "  %-36s %9s %-10s %9s %-10s  %s" $key \
                [expr {$setup eq "" ? "-" : [format %.3f $setup]}] $region \
                [expr {$hold eq "" ? "-" : [format %.3f $hold]}] $hold_region $start]
            if {$setup ne ""} { set worst_setup [expr {min($worst_setup, $setup)}] }
            if {$hold ne ""} { set worst_hold [expr {min($worst_hold, $hold)}] }
        }
        puts $channel [format "  %-36s %9.3f %-10s %9.3f" "worst of the [llength $port_registers]" $worst_setup "" $worst_hold]
        foreach register $others {
            set key [string map {\\ {}} $register]
            set pin [get_pins "$key/D"]
            lassign [west_path $pin max $slow] setup start region
            lassign [west_path $pin min $fast] hold hold_start hold_region
            puts $channel [format "  %-36s %9s %-10s %9s %-10s  %s" $key \
                [expr {$setup eq "" ? "-" : [format %.3f $setup]}] $region \
                [expr {$hold eq "" ? "-" : [format %.3f $hold]}] $hold_region $start]
        }

        puts $channel ""
        puts $channel "$mode: the interface region's other endpoints"
        foreach side {max min} scene [list $slow $fast] name {setup hold} {
            set worst 1e9
            set worst_end ""
            set count 0
            foreach path [find_timing_paths -path_delay $side -corner $scene -slack_max 1e9 \
                              -group_path_count 1000000 -endpoint_path_count 1] {
                set end [get_property $path endpoint]
                set owner [west_owner $end]
                if {[dict exists $keys $owner] || [west_region $end] ne "IF"} continue
                incr count
                set slack [get_property $path slack]
                if {$slack < $worst} {
                    set worst $slack
                    set worst_end [get_full_name $end]
                }
            }
            puts $channel [format "  %-6s at %-13s %5d endpoints, worst %9.3f at %s" $name $scene $count $worst $worst_end]
        }
    }
    puts $channel ""
    puts $channel [format "slew failing      %d pins" [sta::max_slew_violation_count]]
    puts $channel [format "cap failing       %d pins" [sta::max_capacitance_violation_count]]
    close $channel
}
