# ------------------------------------------------------------------
# cts.tcl: clock roots, trunk gates, trees and repair
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(BUILD_DIR)/place/$::env(DESIGN).odb
set_mode func
read_sdc $::env(FUNC_SDC)

# Shift paths get their hold repair with the functional clocks
unset_case_analysis [get_ports {scan_mode scan_en}]

source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding

set block [ord::get_db_block]
set size  [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------
# Cells swapped for npc.2
# ------------------------------------------------------------------

# and2_0 breaks npc.2 beside several neighbours on sky130, fill and
# decap included. and2_1 has its footprint and takes its place.
foreach {weak strong} $swapped_cells {
    set master [[ord::get_db] findMaster $strong]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $weak} {
            $inst swapMaster $master
            incr swapped
        }
    }
    puts "cts: $swapped $weak swapped to $strong"
}

# Point inside the core next to a pin, with room for a cell
proc port_point {port} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set box    [[$block findBTerm $port] getBBox]
    set margin [to_dbu 5.0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
    return [list $x $y]
}

# ------------------------------------------------------------------
# Clock muxes at their pins
# ------------------------------------------------------------------

# Placement pulls each mux between its functional and its scan pin.
# Each mux is moved to its functional clock's pin instead, and gets
# the strongest mux, since it drives the first stage of its tree.
set muxes {}
foreach port $scan_roots {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {__mux2_} [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $clock_mux_master]
            lassign [port_point $port] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend muxes $inst
            puts [format "cts: %-16s at %7.1f %7.1f" [$inst getName] [expr {$x / $size}] [expr {$y / $size}]]
        }
    }
}

# ------------------------------------------------------------------
# Regional gates
# ------------------------------------------------------------------

# Each gate sits at the centroid of its own sinks, found by following
# its output net, but no further east of the clk_core mux than one
# trunk buffer can drive within the slew limit at the slow corner. The tracking and output region has a small second
# cluster, the output logic, which its tree reaches on branches that
# hang on the gate directly.
set gates {}
foreach inst [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    set x [expr {min($x, round(([lindex [inst_box [lindex $muxes 0]] 0] + $trunk_reach) * $size))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend gates $inst
    puts [format "cts: %-16s at %7.1f %7.1f, %d sinks" [$inst getName] [expr {$x / $size}] [expr {$y / $size}] $count]
}

detailed_placement

# Held in place for the tree and the repairs
foreach inst [concat $muxes $gates] {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Each data port gets a buffer of its own where placement left it
# wired straight to logic
foreach port [get_ports -filter "direction == input"] {
    set name [get_name $port]
    if {$name in $scan_roots || $name eq "scan_clk"} continue
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {![regexp {__(clk)?(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            set label [regsub -all {[][]} $name _]
            insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
                -buffer_name "${label}_buffer" -net_name "${label}_buffered"
            puts "cts: buffer added behind $name"
            break
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    set name [get_name $port]
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![regexp {__(clk)?(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            set label [regsub -all {[][]} $name _]
            insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
                -buffer_name "${label}_buffer" -net_name "${label}_unbuffered"
            puts "cts: buffer added ahead of $name"
        }
    }
}

# The buffer at each data port is kept through every later repair,
# which would otherwise fold it into the logic behind it
foreach port [get_ports -filter "direction != inout"] {
    set name [get_name $port]
    if {$name in $scan_roots || $name eq "scan_clk"} continue
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[regexp {__(clk)?(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# ------------------------------------------------------------------
# Interface tap and trunk
# ------------------------------------------------------------------

# The clk_core mux drives the interface region's branches and two
# trunk drivers, west and east, all beside it. The interface region is
# thereby clocked ahead of the gated regions, which add the trunk and
# their gate.
source $::env(FLOW_DIR)/tree.tcl

set core_mux   [lindex $muxes 0]
set root_net   [[$core_mux findITerm X] getNet]
set root_point [inst_point $core_mux]
set gate_names [lmap gate $gates {$gate getName}]
set interface_pins {}
set gate_entries   {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getInst] getName] in $gate_names} {
        lappend gate_entries [concat [list $pin] [sink_point $iterm]]
    } else {
        lappend interface_pins $pin
    }
}
set branches [build_star $root_net $interface_pins clock_interface $clock_leaf_size $clock_branch_leaves 0 \
    $clock_tree_buffer $root_point $clock_branch_reach $clock_relay_distance]
puts "cts: interface region, $branches branches at the mux"

# One trunk driver for each gate keeps each driver's wire to one gate
set trunks [buffer_groups [bisect $gate_entries 1] $clock_root_buffer clock_trunk $root_point $clock_branch_reach]

# The trunk crosses the die, so it is routed at twice the width and
# spacing of the layers
create_ndr -name clock_trunk -width *2 -spacing *2
foreach entry $trunks {
    set driver [$block findInst [file dirname [lindex $entry 0]]]
    assign_ndr -ndr clock_trunk -net [[[$driver findITerm X] getNet] getName]
}

# ------------------------------------------------------------------
# Regional trees
# ------------------------------------------------------------------

# Each gate drives its branches from beside it, and each branch the
# leaves of one part of the region. Every gated region thus has the
# same three stages from the trunk.
foreach gate $gates {
    regexp {u_gate(\d+)} [$gate getName] -> number
    set roots [build_star [[$gate findITerm GCLK] getNet] {} clock_gate$number $clock_leaf_size \
        $clock_branch_leaves $clock_root_branches $clock_tree_buffer [inst_point $gate] $clock_branch_reach \
        $clock_relay_distance]
    puts "cts: [$gate getName], $roots roots"
}

# The clk_cfg and clk_fs roots are small and get the same star from
# their muxes
foreach mux [lrange $muxes 1 end] port [lrange $scan_roots 1 end] {
    set branches [build_star [[$mux findITerm X] getNet] {} clock_$port $clock_leaf_size \
        $clock_branch_leaves 0 $clock_tree_buffer [inst_point $mux] $clock_branch_reach $clock_relay_distance]
    puts "cts: $port, $branches branches"
}

set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
detailed_placement

detailed_placement

# ------------------------------------------------------------------
# Timing repair with propagated clocks
# ------------------------------------------------------------------

# The constraints are read again once the tree stands, so that the
# port budgets count from the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_mode scan_en}]
source $::env(FLOW_DIR)/shift.tcl
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------
# Roots balanced for shift
# ------------------------------------------------------------------

# The smaller roots have short trees, and in shift their flops would
# clock long before those of clk_core. Delay cells ahead of their
# muxes on the scan_clk side bring them level, so that shift paths
# between roots meet hold without touching functional timing.
source $::env(FLOW_DIR)/clocks.tcl
set roots {}
dict for {region pins} [region_sinks] {
    set root [expr {$region in [lrange $scan_roots 1 end] ? $region : [lindex $scan_roots 0]}]
    dict lappend roots $root {*}$pins
}
set target [mean_arrival [dict get $roots [lindex $scan_roots 0]] shift_slow]
foreach mux $muxes port $scan_roots {
    if {$port eq [lindex $scan_roots 0]} continue
    set pins [dict get $roots $port]
    set gap  [expr {$target - [mean_arrival $pins shift_slow]}]
    set step 0.0
    set added 0
    lassign [inst_box $mux] x y
    while {$gap > $step / 2.0 && $added < $scan_delay_limit} {
        set cell [insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins [$mux getName]/A1] \
            -location [list $x $y] -buffer_name "${port}_scan_delay" -net_name "${port}_scan_delay"]
        set_dont_touch $cell
        incr added
        estimate_parasitics -placement
        set left [expr {$target - [mean_arrival $pins shift_slow]}]
        set step [expr {$gap - $left}]
        set gap  $left
    }
    puts [format "cts: %-8s %d delay cells ahead of its mux, %.3f ns from clk_core in shift at the slow corner" \
        $port $added [expr {-$gap}]]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Chain ends near the mean arrival
# ------------------------------------------------------------------

# The scan ports are timed from clk_core's mean arrival, and each chain
# starts and ends on a gated flop. A gated leaf can arrive up to about
# half a nanosecond off that mean at the slow corner, so an end on such
# a leaf moves to the leaf of its own gate within reach that arrives
# nearest the mean, where that gains at least chain_end_gain.
# First flop behind each scan input and last flop ahead of each scan
# output, through the ports' buffers
proc chain_end_flops {} {
    set block [ord::get_db_block]
    set flops {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {[string match scan_in* $name]} {
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} {
                                lappend nets [$output getNet]
                            }
                        }
                    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                        lappend flops $inst
                    }
                }
            }
        } elseif {[string match scan_out* $name]} {
            while {$net ne "NULL"} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver $iterm
                    }
                }
                if {$driver eq ""} break
                set inst [$driver getInst]
                if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
                    set net [[$inst findITerm A] getNet]
                } else {
                    if {[$inst findITerm CLK] ne "NULL"} {
                        lappend flops $inst
                    }
                    break
                }
            }
        }
    }
    return $flops
}

set core_mean [mean_arrival [dict get $roots [lindex $scan_roots 0]] slow]
set block [ord::get_db_block]
set moved 0
foreach flop [chain_end_flops] {
    set clock_iterm [$flop findITerm CLK]
    set clock_net   [$clock_iterm getNet]
    set offset [expr {[clock_arrival "[$flop getName]/CLK" slow] - $core_mean}]
    if {abs($offset) <= $chain_end_limit || ![regexp {^(clock_gate\d+_leaf)_} [$clock_net getName] -> prefix]} continue
    lassign [inst_point $flop] x y
    set best ""
    set best_offset [expr {abs($offset) - $chain_end_gain}]
    foreach net [$block getNets] {
        if {![string match ${prefix}_* [$net getName]] || $net eq $clock_net} continue
        set driver ""
        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {$sink eq "" && [[$iterm getMTerm] getName] eq "CLK"} {
                set sink "[[$iterm getInst] getName]/CLK"
            }
        }
        if {$driver eq "" || $sink eq ""} continue
        lassign [inst_point $driver] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([dbu])}]
        if {$distance > $chain_end_reach} continue
        set leaf_offset [expr {abs([clock_arrival $sink slow] - $core_mean)}]
        if {$leaf_offset >= $best_offset} continue
        set best $net
        set best_offset $leaf_offset
        set best_distance $distance
    }
    if {$best eq ""} {
        puts [format "cts: chain end %s %.3f ns from the mean, no nearer leaf of its gate within reach" [$flop getName] $offset]
        continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moved
    estimate_parasitics -placement
    puts [format "cts: chain end %s %.3f ns from the mean, moved to %s %.1f um away, now %.3f ns" [$flop getName] \
        $offset [$best getName] $best_distance [expr {[clock_arrival "[$flop getName]/CLK" slow] - $core_mean}]]
}
puts "cts: $moved chain ends moved to leaves nearer the mean arrival"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -few_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

connect_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/summary.tcl

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
