# ------------------------------------------------------------------
# capture.tcl: capture mode timed and closed on the released block
# ------------------------------------------------------------------

# Reads a copy of the released routed database with its parasitics,
# times the three modes side by side, writes the capture figures
# before the change, pads the capture paths that miss hold (and any
# that miss setup) with buffers and delay cells on their data side,
# places and routes only what changed, and writes the figures after.
# With ECO_REPAIR at 0 it only writes the figures before.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# Slack that the repair leaves above zero in every scene. Sign-off
# extracts the parasitics again, which moved hold by a few ps on the
# released block. CAPTURE_HOLD_MARGIN sets another hold margin for a
# trial of the repair in a folder of its own.
set capture_setup_margin 0.0
set capture_hold_margin  0.05
if {[info exists ::env(CAPTURE_HOLD_MARGIN)] && $::env(CAPTURE_HOLD_MARGIN) ne ""} {
    set capture_hold_margin $::env(CAPTURE_HOLD_MARGIN)
}
puts "capture: hold margin $capture_hold_margin ns, setup margin $capture_setup_margin ns"

read_db $::env(ECO_START)

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

set_mode func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/shift.tcl

source $::env(ECO_DIR)/capture_mode.tcl

source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

foreach scene $slow_scenes {
    read_spef -corner $scene $::env(ECO_SPEF_SLOW)
}
foreach scene $fast_scenes {
    read_spef -corner $scene $::env(ECO_SPEF_FAST)
}

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Where each register is clocked
# ------------------------------------------------------------------

# Every clocked instance is named after the part of the clock network
# that reaches it: IF for the ungated part of clk_core, G1 to G4 for
# the gated regions, clk_cfg and clk_fs for the other roots. A clock
# gate takes the region of its own clock input. The database escapes
# the brackets of a name, and the timer does not, so the keys are
# written without the escapes.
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

set regions [clocked_regions]
set roots {IF clk_core G1 clk_core G2 clk_core G3 clk_core G4 clk_core clk_cfg clk_cfg clk_fs clk_fs}

# A port by its name without the bus index, a pin by its instance's
# region
proc place_of {object} {
    global regions roots
    set name [get_full_name $object]
    set slash [string last / $name]
    if {$slash < 0} {
        regsub {\[[0-9]+\]$} $name {} name
        return "port $name"
    }
    set inst [string range $name 0 [expr {$slash - 1}]]
    if {[dict exists $regions $inst]} {
        set region [dict get $regions $inst]
        return "$region ([dict get $roots $region])"
    }
    return "unclocked"
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of every
# scene, then the capture misses grouped by where they start and end
proc timing_table {file title} {
    global slow_scenes fast_scenes capture_scenes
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
    foreach scene $capture_scenes {
        foreach side {max min} name {setup hold} {
            set groups {}
            foreach path [find_timing_paths -path_delay $side -corner $scene -slack_max 1e9 \
                              -group_path_count 1000000 -endpoint_path_count 1] {
                set key [list [place_of [get_property $path startpoint]] [place_of [get_property $path endpoint]]]
                set slack [get_property $path slack]
                set miss [expr {$slack < 0.0 ? 1 : 0}]
                if {[dict exists $groups $key]} {
                    lassign [dict get $groups $key] count failing worst
                    dict set groups $key [list [incr count] [incr failing $miss] [expr {min($worst, $slack)}]]
                } else {
                    dict set groups $key [list 1 $miss $slack]
                }
            }
            puts $channel ""
            puts $channel "$scene $name: worst path of each endpoint, by launch and capture"
            puts $channel [format "  %-22s %-22s %9s %7s %9s" from to endpoints failing worst]
            foreach key [lsort -real -index {1 2} [lmap {k v} $groups {list $k $v}]] {
                lassign $key places figures
                puts $channel [format "  %-22s %-22s %9d %7d %9.3f" {*}$places {*}$figures]
            }
        }
    }
    puts $channel ""
    puts $channel [format "slew failing      %d pins" [sta::max_slew_violation_count]]
    puts $channel [format "cap failing       %d pins" [sta::max_capacitance_violation_count]]
    close $channel
}

proc misses {setup_margin hold_margin} {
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

timing_table $::env(STAGE_DIR)/before.rpt "capture ECO: timing of the released block, before"
set before [misses $capture_setup_margin $capture_hold_margin]
puts "capture: $before endpoints under the margins before the change"

if {!$::env(ECO_REPAIR)} {
    puts "capture: figures only, nothing changed"
    exit
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Only what changes is placed and routed again. Every cell of the
# released block is locked, the clock nets are left alone, and a net
# loses its wires only where a pin of it was added, moved or resized.
if {$before > 0} {
    # Fill and decap make way, except the fill that keeps each tie cell
    # apart from its neighbours
    set fill_masters [lmap name $fill_cells {[ord::get_db] findMaster $name}]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] in $fill_masters && ![string match conb_fill_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set standing {}
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin $capture_hold_margin
    if {[misses $capture_setup_margin -1e9] > 0} {
        repair_timing -setup -setup_margin $capture_setup_margin -few_cells
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
    detailed_placement

    set changed 0
    set rerouted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        if {[dict exists $standing $name] && \
            [dict get $standing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set rerouted [$net getName] $net
        }
    }
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "capture: $changed cells added, moved or resized, [dict size $rerouted] nets routed again"

    global_route -end_incremental
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $fill_cells
    connect_supplies
    detailed_route \
        -output_drc $::env(STAGE_DIR)/drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter $route_iterations
    check_placement -verbose
}

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

# The views are written before the extraction, which drops the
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
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "capture: $violations violations left by the router, $antennas nets break antenna rules"
if {$before == 0} {
    puts "capture: nothing under the margins, the released database is written unchanged"
}

# ------------------------------------------------------------------
# Parasitics and figures after
# ------------------------------------------------------------------

foreach corner {slow fast} rules [list $::env(RULES_SLOW) $::env(RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(STAGE_DIR)/$corner.spef
}
foreach scene $slow_scenes {
    read_spef -corner $scene $::env(STAGE_DIR)/slow.spef
}
foreach scene $fast_scenes {
    read_spef -corner $scene $::env(STAGE_DIR)/fast.spef
}
timing_table $::env(STAGE_DIR)/after.rpt "capture ECO: timing after the change"
set after [misses 0.0 0.0]
puts "capture: $after endpoints under zero after the change"
source $::env(FLOW_DIR)/summary.tcl
