# ------------------------------------------------------------------
# eco.tcl: last timing and electrical fixes on the routed block
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(BUILD_DIR)/route/$::env(DESIGN).odb

# Both modes with their case analysis, as signed off
set_mode func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/shift.tcl
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

foreach scene $slow_scenes {
    read_spef -corner $scene $::env(BUILD_DIR)/report/slow.spef
}
foreach scene $fast_scenes {
    read_spef -corner $scene $::env(BUILD_DIR)/report/fast.spef
}

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Misses
# ------------------------------------------------------------------

# Endpoints under the margins in any scene, and pins over their slew
# or capacitance limit
proc misses {setup_margin hold_margin} {
    global slow_scenes fast_scenes
    set count 0
    foreach scene [concat $slow_scenes $fast_scenes] {
        foreach side {max min} margin [list $setup_margin $hold_margin] {
            incr count [llength [find_timing_paths -path_delay $side -corner $scene -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1]]
        }
    }
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    return $count
}

set before [misses $eco_setup_margin $eco_hold_margin]
puts "eco: $before endpoints or pins under the margins on the routed block"

# Drivers whose loads break the slew limit on the extracted wires, the
# port buffers kept aside. The repair below sees the routes' estimate,
# which read two long nets of run r24 at a slew under the limit where
# the extraction read 0.84 and 0.85 ns against 0.75 ns.
proc slew_drivers {} {
    global slow_scenes fast_scenes
    set block [ord::get_db_block]
    with_output_to_variable report {
        report_check_types -max_slew -violators -scenes [concat $slow_scenes $fast_scenes] -digits 4
    }
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
        set iterm [[$block findInst $name] findITerm $pin]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver ne "" && ![$driver isDoNotTouch] && $driver ni $drivers} {
            lappend drivers $driver
        }
    }
    return $drivers
}

# The same cell at the smallest drive of at least twice the present one
proc stronger {master} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> base drive]} {
        return ""
    }
    for {set size [expr {2 * $drive}]} {$size <= 16} {incr size} {
        set candidate [[ord::get_db] findMaster "${base}_$size"]
        if {$candidate ne "NULL"} {
            return $candidate
        }
    }
    return ""
}

set weak_drivers [slew_drivers]
puts "eco: [llength $weak_drivers] drivers under the slew limit on the extracted wires"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Only what changes is placed and routed again. Every cell that stands
# is locked, and a net loses its wires only where a pin of it was
# added, moved or resized.
if {$before > 0} {
    # Fill and decap make way, except the fill that keeps each tie cell
    # apart from its neighbours
    set fill_masters [lmap name $fill_cells {[ord::get_db] findMaster $name}]
    set fill {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] in $fill_masters && ![string match conb_fill_* [$inst getName]]} {
            lappend fill $inst
        }
    }
    foreach inst $fill {
        odb::dbInst_destroy $inst
    }
    set standing {}
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    foreach inst $weak_drivers {
        set master [stronger [$inst getMaster]]
        if {$master eq ""} continue
        puts "eco: [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
        $inst setPlacementStatus PLACED
    }

    # The buffers that this repair adds are routed after it, and on run
    # r24 two of their nets read 25% more slew once extracted than the
    # routes' estimate had given, so the repair keeps 30% in hand
    set eco_slew_margin 30
    repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells
    repair_timing -hold -hold_margin $eco_hold_margin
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
    puts "eco: $changed cells added, moved or resized, [dict size $rerouted] nets routed again"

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
puts "eco: $violations violations left by the router, $antennas nets break antenna rules"
if {$before == 0} {
    puts "eco: nothing under the margins, the routed database is written unchanged"
}

# ------------------------------------------------------------------
# Final parasitics and timing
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
source $::env(FLOW_DIR)/summary.tcl
