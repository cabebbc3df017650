# ------------------------------------------------------------------
# west.tcl: release 1.2, the west port's word hold as a functional ECO
# on release 1.1's routed database
# ------------------------------------------------------------------

# Reads a copy of release 1.1's routed database with its parasitics,
# times func, shift and capture, and writes the figures before the
# change. It then puts the patch that scripts/eco_cones.py took from
# the resynthesized 1.2 netlist (the fan-in cones of the west port's 21
# frequency-word registers) into the database, buffers the select,
# places the new cells in free sites beside their loads with every
# start cell locked and kept from sizing and buffering, routes the
# nets whose pins changed, repairs antennas, fills, extracts, and
# writes the figures after. A second round, on new cells only, runs if
# any scene misses after the first.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(WEST_DIR)/figures.tcl

# The patch: eco_cells, eco_registers, eco_summary
source $::env(WEST_PATCH)

# Margins that a repair round leaves; sign-off extracts the parasitics
# again, which moved hold by a few ps on the released block (run r14)
set west_setup_margin 0.0
set west_hold_margin  0.05

# Before routing, repair takes the patch's paths this far above zero at
# the slow corner, so that they stay clear of the block's worst paths
# (+0.22 ns in the flow's own timing of release 1.1, before the change)
set west_patch_setup_margin 0.5

# A start net that gains more loads than this from the patch drives
# them through one buffer of the patch
set west_fanout_limit 4
set west_select_buffer sky130_fd_sc_hd__buf_4

read_db $::env(ECO_START)

# ------------------------------------------------------------------
# Modes and parasitics
# ------------------------------------------------------------------

set_mode func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/shift.tcl
source $::env(ECO_DIR)/capture_mode.tcl

source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

proc read_parasitics {slow fast} {
    global slow_scenes fast_scenes
    foreach scene $slow_scenes {
        read_spef -corner $scene $slow
    }
    foreach scene $fast_scenes {
        read_spef -corner $scene $fast
    }
}
read_parasitics $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)

set block [ord::get_db_block]
set db    [ord::get_db]

# The registers of the patch by their names in the database
set port_registers [lmap entry $eco_registers {lindex $entry 0}]

# Unchanged registers whose D net the patch reads (frq_valid's)
set select_registers {}
foreach cell $eco_cells {
    foreach {pin ref} [lindex $cell 2] {
        lassign $ref kind target
        if {$kind eq "d" && $target ni $port_registers && $target ni $select_registers} {
            lappend select_registers $target
        }
    }
}
set regions [clocked_regions]

west_figures $::env(STAGE_DIR)/before.rpt "release 1.2 ECO: release 1.1's routed block, before" $port_registers $select_registers

# ------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------

# Fill and decap make way, except the fill that keeps each tie cell
# apart from its neighbours
set fill_masters [lmap name $fill_cells {$db findMaster $name}]
set fill {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] in $fill_masters && ![string match conb_fill_* [$inst getName]]} {
        lappend fill $inst
    }
}
foreach inst $fill {
    odb::dbInst_destroy $inst
}
puts "west: [llength $fill] fill and decap cells taken out"

# Every start cell is locked in place and kept from sizing, and every
# start net from buffering, so that placement and repair work on the
# patch's cells and nets only
set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set standing_nets {}
foreach net [$block getNets] {
    dict set standing_nets [$net getName] 1
}

# Kept from sizing and buffering once the patch is in
proc keep_standing {} {
    global standing standing_nets
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch [dict exists $standing [$inst getName]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch [dict exists $standing_nets [$net getName]]
    }
}

# The global router follows every net that changes from here on
global_route -start_incremental

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "west: the patch names $name, which the database does not have"
    }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "west: $name/$pin has no net in the database"
    }
    return [$iterm getNet]
}

# Every reference is resolved on the start database before anything
# changes, since the patch moves the D pins
proc resolve {ref} {
    lassign $ref kind target
    switch $kind {
        new  { return [list new $target] }
        d    { return [list net [pin_net $target D]] }
        q    { return [list net [pin_net $target Q]] }
        port {
            set bterm [[ord::get_db_block] findBTerm $target]
            if {$bterm eq "NULL"} { error "west: no port $target" }
            return [list net [$bterm getNet]]
        }
        default { error "west: unknown reference $ref" }
    }
}

set resolved_cells {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set resolved {}
    foreach {pin ref} $pins {
        lappend resolved $pin [resolve $ref]
    }
    lappend resolved_cells [list $name $master $resolved]
}
set resolved_registers {}
foreach entry $eco_registers {
    lassign $entry register ref
    find_inst $register
    lappend resolved_registers [list $register [resolve $ref]]
}

# New nets, then new cells and their pins
set new_nets {}
proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        if {$net eq "NULL"} { error "west: net $name exists already" }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}
proc target_net {target} {
    lassign $target kind value
    if {$kind eq "new"} {
        return [new_net $value]
    }
    return $value
}

set new_cells {}
foreach cell $resolved_cells {
    lassign $cell name master pins
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { error "west: no cell $master" }
    set inst [odb::dbInst_create $block $master_object $name]
    if {$inst eq "NULL"} { error "west: cell $name exists already" }
    dict set new_cells $name $inst
    foreach {pin target} $pins {
        [$inst findITerm $pin] connect [target_net $target]
    }
}

# Each changed register's D pin moves to its cone's output
set patched_nets {}
foreach entry $resolved_registers {
    lassign $entry register target
    set iterm [[find_inst $register] findITerm D]
    dict set patched_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [target_net $target]
}

# A start net that gains many loads drives them through a buffer of
# the patch, placed later with the rest
set buffers 0
foreach net [$block getNets] {
    if {![dict exists $standing_nets [$net getName]]} continue
    set added {}
    foreach iterm [$net getITerms] {
        if {[dict exists $new_cells [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
            lappend added $iterm
        }
    }
    if {[llength $added] <= $west_fanout_limit} continue
    set name "west_eco_buf[incr buffers]"
    set inst [odb::dbInst_create $block [$db findMaster $west_select_buffer] $name]
    set output [new_net "${name}_x"]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    foreach iterm $added {
        $iterm disconnect
        $iterm connect $output
    }
    dict set new_cells $name $inst
    dict set patched_nets [$net getName] $net
    lappend eco_summary "$name $west_select_buffer: drives the [llength $added] loads that the patch put on [$net getName]"
    puts "west: $name drives the [llength $added] new loads of [$net getName]"
}

foreach line $eco_summary {
    puts "west: patch $line"
}
connect_supplies
keep_standing
puts "west: [dict size $standing] start cells locked and kept from sizing, [dict size $standing_nets] start nets kept from buffering"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# A cell that drives one register's D pin starts on that register,
# so that the path's last net stays short; any other new cell starts
# at the mean of the cells that it connects. The legalizer takes each
# to the nearest free sites, every start cell locked.
proc only_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap other [[$iterm getNet] getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" && \
            [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            return [[lindex $loads 0] getInst]
        }
    }
    return ""
}

# A new cell is placed once a cell that it connects stands placed, so
# that the select's inverter follows the gates that it drives and the
# buffer follows both; a cell with none placed after every pass is an
# error, not a cell left at the origin
proc start_places {cells} {
    while {[llength $cells]} {
        set waiting {}
        foreach inst $cells {
            set register [only_load $inst]
            if {$register ne ""} {
                $inst setLocation {*}[$register getLocation]
                $inst setPlacementStatus PLACED
                continue
            }
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
                    lassign [$other_inst getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count == 0} {
                lappend waiting $inst
                continue
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
        if {[llength $waiting] == [llength $cells]} {
            error "west: [llength $waiting] new cells connect no placed cell"
        }
        set cells $waiting
    }
}

# The gates that drive a register first, then the rest, each pass
# taking the cells whose neighbours stand
set cells [dict values $new_cells]
set first [lmap inst $cells {expr {[only_load $inst] ne "" ? $inst : [continue]}}]
start_places $first
start_places [lmap inst $cells {expr {$inst in $first ? [continue] : $inst}}]
foreach inst $cells {
    lassign [$inst getLocation] x y
    puts [format "west: %s starts at %.2f %.2f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc legalize {} {
    global place_padding
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Nets whose pins were added, moved or resized lose their wires and
# are routed again; the router may move other nets' wires too, which
# scripts/def_nets.py counts from the DEFs before and after
proc changed_nets {} {
    global standing patched_nets
    set block [ord::get_db_block]
    set changed $patched_nets
    set cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] && \
            [dict get $standing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set changed [$net getName] $net
        }
    }
    return [list $cells $changed]
}

proc route_changes {round} {
    global standing fill_cells signal_layers route_iterations
    lassign [changed_nets] cells changed
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "west: round $round, $cells cells added, moved or resized, [dict size $changed] nets routed again"
    global_route -end_incremental
    filler_placement $fill_cells
    connect_supplies
    detailed_route \
        -output_drc $::env(STAGE_DIR)/drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter $route_iterations
}

proc unlock_standing {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc lock_standing {} {
    global standing
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc extract {} {
    foreach corner {slow fast} rules [list $::env(RULES_SLOW) $::env(RULES_FAST)] {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $::env(STAGE_DIR)/$corner.spef
    }
    read_parasitics $::env(STAGE_DIR)/slow.spef $::env(STAGE_DIR)/fast.spef
}

# Antenna repair on the changed nets, each round followed by the router
proc antennas {} {
    global signal_layers route_iterations
    for {set round 1} {$round <= 3} {incr round} {
        set count [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
        puts "west: antenna check $round, $count nets break antenna rules"
        if {$count == 0} { return 0 }
        lock_standing
        repair_antennas -iterations 5 -ratio_margin 30
        legalize
        unlock_standing
        detailed_route \
            -output_drc $::env(STAGE_DIR)/drc.rpt \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer [lindex [split $signal_layers -] 1] \
            -droute_end_iter $route_iterations
    }
    return [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
}

proc save {} {
    # The views are written before the extraction, which drops the
    # router's patches
    foreach inst [[ord::get_db_block] getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [[ord::get_db_block] getNets] {
        $net setDoNotTouch 0
    }
    write_db      $::env(STAGE_DIR)/$::env(DESIGN).odb
    write_def     $::env(STAGE_DIR)/$::env(DESIGN).def
    write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v
}

# Repair on the patch's cells and nets before they are routed: the
# select reaches 21 registers along the west edge behind the standing
# path into frq_valid's register, and the new nets are estimated from
# their placement
legalize
repair_design
repair_timing -setup -setup_margin $west_patch_setup_margin
repair_timing -hold -hold_margin $west_hold_margin
legalize
unlock_standing
route_changes 1
antennas
save
extract

set misses [west_misses $west_setup_margin $west_hold_margin]
puts "west: $misses endpoints under the margins after the first round"

# A second round where the first left misses: repair may size and
# buffer the patch's cells and nets only
if {$misses > 0} {
    foreach inst [$block getInsts] {
        if {[string match filler_* [$inst getName]] || [$inst getMaster] in $fill_masters} {
            if {![string match conb_fill_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    keep_standing
    lock_standing
    global_route -start_incremental
    repair_timing -hold -hold_margin $west_hold_margin
    repair_timing -setup -setup_margin $west_setup_margin
    legalize
    unlock_standing
    route_changes 2
    antennas
    save
    extract
    set misses [west_misses 0.0 0.0]
    puts "west: $misses endpoints under zero after the second round"
}

check_placement -verbose

# ------------------------------------------------------------------
# Figures after
# ------------------------------------------------------------------

set violations 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
    set channel [open $::env(STAGE_DIR)/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antenna_nets [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "west: $violations violations left by the router, $antenna_nets nets break antenna rules"

west_figures $::env(STAGE_DIR)/after.rpt "release 1.2 ECO: after the change" $port_registers $select_registers
set after [west_misses 0.0 0.0]
puts "west: $after endpoints under zero after the change"
source $::env(FLOW_DIR)/summary.tcl
