# ------------------------------------------------------------------
# cts.tcl: clock roots, paired trunks, trees and repair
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
# its output net, but no further east of the clk_core mux than its
# trunk driver reaches within the slew limit at the slow corner: a
# clkbuf_16, or the inverter pair of a paired region. The tracking and
# output region has a small second cluster, the output logic, which
# its tree reaches on branches that hang on the gate directly.
set gates {}
foreach inst [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} continue
    regexp {u_gate(\d+)} [$inst getName] -> number
    set reach [expr {"G$number" in $trunk_pair_regions ? $trunk_pair_reach : $trunk_reach}]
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
    set x [expr {min($x, round(([lindex [inst_box [lindex $muxes 0]] 0] + $reach) * $size))}]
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

# The clk_core mux drives the interface region's branches and the
# trunk drivers, all beside it. The interface region is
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
set branches [build_star $root_net $interface_pins clock_interface $clock_leaf_size $clock_interface_leaves 0 \
    $clock_tree_buffer $root_point $clock_branch_reach $clock_relay_distance]
puts "cts: interface region, $branches branches at the mux"

# The paired regions share one trunk. A clkinv_16 beside the mux
# drives the wire past their gates, and a clkinv_4 beside each gate
# restores the rising edge, so the gate sees a sharp edge at the end
# of a long wire. The pair stands in for the regions' clkbuf_16s.
set buffered {}
set paired   {}
foreach entry $gate_entries {
    regexp {u_gate(\d+)} [lindex $entry 0] -> number
    if {"G$number" in $trunk_pair_regions} {
        lappend paired $entry
    } else {
        lappend buffered $entry
    }
}

# The shared wire is cut into stretches of at most this length, each
# driven by a clkbuf_16 that stands beside the farthest gate within
# reach of the stretch's driver. Routed at the layers' own width, the
# trunk reads about 0.30 ohm/um and 0.19 fF/um of routed wire at the
# slow corner with the kit's cut resistance. A clkinv_16 took the
# derivative's 1,890 um trunk, routed over 2,545 um, to 0.65 ns
# of slew at its far inverter against the 0.75 ns limit. A repeater
# costs the gates behind it more than the shorter wire gains: one
# halfway put G2 at 3.514 ns, and one beside G2 put G3 at 3.614 ns, so
# the derivative's trunk has none (run r23).
set trunk_repeater      sky130_fd_sc_hd__clkbuf_16
set trunk_repeater_span 2000.0

if {[llength $paired]} {
    set wire   [odb::dbNet_create $block clock_pair_wire]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_pair_driver] clock_pair_driver]
    [$driver findITerm A] connect $root_net
    [$driver findITerm Y] connect $wire
    lassign $root_point root_x root_y
    lassign [centre $paired] x y
    set distance [expr {max(hypot($x - $root_x, $y - $root_y), 1.0)}]
    set step [expr {min($clock_branch_reach * $size, $distance) / $distance}]
    set driver_x [expr {round($root_x + ($x - $root_x) * $step)}]
    set driver_y [expr {round($root_y + ($y - $root_y) * $step)}]
    $driver setLocation $driver_x $driver_y
    $driver setPlacementStatus PLACED

    # Gates from the nearest, each on the stretch that reaches it
    set ordered {}
    foreach entry $paired {
        set gate [$block findInst [file dirname [lindex $entry 0]]]
        lassign [inst_point $gate] gate_x gate_y
        lappend ordered [list $gate [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]]
    }
    set ordered [lsort -real -index 1 $ordered]
    set span    [expr {$trunk_repeater_span * $size}]
    set net     $wire
    set start   0.0
    set last    {}
    set index   0
    set stretch_of {}
    foreach item $ordered {
        lassign $item gate length
        if {$length - $start > $span && $last ne ""} {
            lassign $last previous previous_length
            incr index
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_repeater] \
                "clock_pair_repeater_$index"]
            set next [odb::dbNet_create $block "clock_pair_wire_$index"]
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $next
            $repeater setLocation {*}[$previous getLocation]
            $repeater setPlacementStatus PLACED
            set net   $next
            set start $previous_length
        }
        dict set stretch_of [$gate getName] [list $net $index]
        set last $item
    }
    puts [format "cts: paired trunk of %.0f um in %d stretches" [expr {[lindex $ordered end 1] / $size}] [expr {$index + 1}]]
}
foreach entry $paired {
    set gate [$block findInst [file dirname [lindex $entry 0]]]
    regexp {u_gate(\d+)} [$gate getName] -> number
    lassign [dict get $stretch_of [$gate getName]] net index
    set edge    [odb::dbNet_create $block "clock_pair_edge_$number"]
    set restore [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_pair_restore] "clock_pair_restore_$number"]
    [$restore findITerm A] connect $net
    [$restore findITerm Y] connect $edge
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $edge
    $restore setLocation {*}[$gate getLocation]
    $restore setPlacementStatus PLACED
    puts "cts: [$gate getName], on the paired trunk's stretch $index"
}

# One trunk driver for each other gate keeps each driver's wire to
# one gate. Every trunk is routed at the layers' own width and
# spacing: sign-off's extraction takes a wire of double width at the
# resistance of the least width, while the flow's halved it, so that
# the two read the paired trunk 0.34 kohm and 0.08 pF apart (run r22).
if {[llength $buffered]} {
    buffer_groups [bisect $buffered 1] $clock_root_buffer clock_trunk $root_point $clock_branch_reach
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

# ------------------------------------------------------------------
# Late clock for the output-overflow flags
# ------------------------------------------------------------------

# The output-overflow flags of the status word are computed from the
# soft ring's pointers in G3 and cross the die to the register bank,
# which the interface region clocks about 2 ns before G3 launches
# them. A clkbuf_2 on their leaf clocks them about 0.28 ns later at
# the slow corner, within the region's insertion and skew targets
# (run r22).
set late_bits   {16 23}
set late_buffer sky130_fd_sc_hd__clkbuf_2
set late_pins   {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_control\.u_register_bank\.status\[(\d+)\]} $name -> bit]} continue
    if {$bit < [lindex $late_bits 0] || $bit > [lindex $late_bits 1]} continue
    set clock_pin [$inst findITerm CLK]
    dict lappend late_pins [[$clock_pin getNet] getName] "[$inst getName]/CLK"
}
dict for {net pins} $late_pins {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [inst_point [$block findInst [file dirname $pin]]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set point [list [expr {$sum_x / [llength $pins] / $size}] [expr {$sum_y / [llength $pins] / $size}]]
    insert_buffer -buffer_cell $late_buffer -load_pins [get_pins $pins] -location $point \
        -buffer_name clock_status_late -net_name clock_status_late
    puts "cts: $net, [llength $pins] status flops clocked late"
}
if {[dict size $late_pins] == 0} {
    error "cts: no output-overflow flag found for the late clock"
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
