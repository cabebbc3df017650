# ------------------------------------------------------------------
# spares.tcl: spare cells and their tie cells on the routed block
# ------------------------------------------------------------------

# Reads a copy of the start database with its parasitics,
# times func, shift and capture, and writes the figures before. It then
# finds the spare groups' places by query from the placed cells (the
# spare plan, specification section 17): a grid of points over the
# logic of every clock region, outside the SRAMs' keep-outs, and port
# groups beside the output registers of the three edges. Every start
# cell is locked and kept from sizing, every start net from buffering;
# fill and decap make way. The groups are created at their points and
# legalized into free sites, every spare input is tied to its group's
# tie cell, the tie nets are routed, antennas checked, fill placed
# again, the block extracted, and the figures after written with a
# report of every group. No repair runs: nothing of the start may
# change but the wiring that the router moves.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(WEST_DIR)/figures.tcl
source $::env(SPARES_DIR)/keep.tcl
source $::env(SPARES_DIR)/figures.tcl

# The plan's settings, written from eco/spares/plan.toml
source $::env(SPARE_PLAN)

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
set um    [expr {double([dbu])}]

if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] "${spare_prefix}*"]]} {
    error "spares: the start database has cells named $spare_prefix already"
}

# The west port's registers and frq_valid's, for the hold at the west
# interface before and after
set port_registers {}
set select_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    if {[string match u_west_if.frq_word* $name] || [string match u_west_if.frq_channel* $name]} {
        lappend port_registers $name
    } elseif {[string match u_west_if.frq_valid* $name]} {
        lappend select_registers $name
    }
}
set regions [clocked_regions]

west_figures $::env(STAGE_DIR)/before.rpt "spares: the routed start block, before" \
    $port_registers $select_registers
spare_slack_bins $::env(STAGE_DIR)/slack_bins.rpt $regions

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# Each SRAM's box grown by the halo, stretched to the die edge behind
# it and westward across the channel to its neighbour in the row (or
# to the core's west edge), in um
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / $um}]
set die_y0 [expr {[$die yMin] / $um}]
set die_x1 [expr {[$die xMax] / $um}]
set die_y1 [expr {[$die yMax] / $um}]
set core_x0 [expr {[$core xMin] / $um}]
set core_y0 [expr {[$core yMin] / $um}]
set core_x1 [expr {[$core xMax] / $um}]
set core_y1 [expr {[$core yMax] / $um}]
set middle [expr {($die_y0 + $die_y1) / 2}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [inst_box $inst]
    }
}
set keepouts {}
foreach box $macros {
    lassign $box x0 y0 x1 y1
    set north [expr {($y0 + $y1) / 2 > $middle}]
    set west $core_x0
    foreach other $macros {
        lassign $other ox0 oy0 ox1 oy1
        if {(($oy0 + $oy1) / 2 > $middle) != $north} continue
        if {$ox1 <= $x0 && $ox1 > $west} {
            set west $ox1
        }
    }
    if {$north} {
        lappend keepouts [list $west [expr {$y0 - $spare_halo}] [expr {$x1 + $spare_halo}] $die_y1]
    } else {
        lappend keepouts [list $west $die_y0 [expr {$x1 + $spare_halo}] [expr {$y1 + $spare_halo}]]
    }
}
foreach box $keepouts {
    puts [format "spares: keep-out %.1f %.1f %.1f %.1f um" {*}$box]
}

# The empty east end: east of the northern SRAM row's keep-out
set east_end 0.0
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$y1 >= $die_y1 - 1e-6} {
        set east_end [expr {max($east_end, $x1)}]
    }
}
puts [format "spares: the empty east end begins at %.1f um" $east_end]

proc kept_out {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

lassign [band_limits] band_low band_high
set grid_x0 [expr {$core_x0 + $spare_pitch / 2}]
set grid_y0 [expr {$band_low + $spare_pitch / 2}]
puts [format "spares: grid origin %.2f %.2f um, pitch %.1f um, every other row shifted %.1f um" \
    $grid_x0 $grid_y0 $spare_pitch $spare_row_shift]

proc point_place {i j} {
    global grid_x0 grid_y0 spare_pitch spare_row_shift
    set shift [expr {($j % 2) ? $spare_row_shift : 0.0}]
    return [list [expr {$grid_x0 + $i * $spare_pitch + $shift}] [expr {$grid_y0 + $j * $spare_pitch}]]
}

# The grid point nearest to a place, by Manhattan distance
proc nearest_point {x y} {
    global grid_x0 grid_y0 spare_pitch spare_row_shift
    set row [expr {int(round(($y - $grid_y0) / $spare_pitch))}]
    set best ""
    set best_distance 1e18
    foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        set shift [expr {($j % 2) ? $spare_row_shift : 0.0}]
        set column [expr {int(round(($x - $grid_x0 - $shift) / $spare_pitch))}]
        foreach i [list [expr {$column - 1}] $column [expr {$column + 1}]] {
            lassign [point_place $i $j] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $i $j]
            }
        }
    }
    return $best
}

# Logic cells: every placed standard cell but fill, decap, taps and the
# fill beside tie cells
set fill_masters [lmap name $fill_cells {$db findMaster $name}]
proc logic_cell {inst} {
    global fill_masters
    set master [$inst getMaster]
    if {[$master isBlock] || $master in $fill_masters} { return 0 }
    if {[string match *tapvpwrvgnd* [$master getName]] || [string match *__fill_* [$master getName]]} { return 0 }
    if {[string match conb_fill_* [$inst getName]]} { return 0 }
    return 1
}

proc centre {inst} {
    lassign [inst_box $inst] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set point_cells {}
set point_regions {}
set logic 0
set logic_kept_out 0
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    incr logic
    lassign [centre $inst] x y
    if {[kept_out $x $y]} {
        incr logic_kept_out
        continue
    }
    set point [nearest_point $x $y]
    dict incr point_cells $point
    set key [string map {\\ {}} [$inst getName]]
    if {[dict exists $regions $key]} {
        set region [dict get $regions $key]
        set flops 1
        if {[dict exists $point_regions $point $region]} {
            set flops [expr {[dict get $point_regions $point $region] + 1}]
        }
        dict set point_regions $point $region $flops
    }
}
puts "spares: $logic logic cells, $logic_kept_out of them in SRAM keep-outs"

# The interface region's flops, for the hold groups
set interface_flops {}
dict for {key region} $regions {
    if {$region ne "IF"} continue
    set inst [$block findInst $key]
    if {$inst eq "NULL"} continue
    lappend interface_flops [centre $inst]
}

proc near_interface {x y} {
    global interface_flops spare_hold_within
    foreach place $interface_flops {
        lassign $place fx fy
        if {abs($fx - $x) + abs($fy - $y) <= $spare_hold_within} {
            return 1
        }
    }
    return 0
}

# The region of the clocked cell nearest to a place, for a point whose
# own cells hold no clocked cell
set clocked_places {}
dict for {key region} $regions {
    set inst [$block findInst $key]
    if {$inst eq "NULL"} continue
    lappend clocked_places [concat [centre $inst] $region]
}
proc nearest_region {x y} {
    global clocked_places
    set best -
    set best_distance 1e18
    foreach place $clocked_places {
        lassign $place cx cy region
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $region
        }
    }
    return $best
}

# Groups: name, kind, region, point x y, cells by kind
set groups {}
set number 0
foreach point [lsort -dictionary [dict keys $point_cells]] {
    set count [dict get $point_cells $point]
    lassign [point_place {*}$point] x y
    if {$count < $spare_min_cells || [kept_out $x $y] || $x > $east_end || \
        $x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} continue
    set region -
    if {[dict exists $point_regions $point]} {
        set most 0
        dict for {name flops} [dict get $point_regions $point] {
            if {$flops > $most} {
                set most $flops
                set region $name
            }
        }
    }
    if {$region eq "-"} {
        set region [nearest_region $x $y]
    }
    set cells $spare_standard
    set kind grid
    if {$region in $spare_hold_regions && [near_interface $x $y]} {
        set kind hold
        dict for {cell extra} $spare_hold_extra {
            dict incr cells $cell $extra
        }
    }
    set name [format "g%03d" [incr number]]
    lappend groups [list $name $kind $region $x $y $cells]
}

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

# The flop whose Q reaches a port through buffers, inverters and delay
# cells only
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL"} {
            return $inst
        }
        if {![regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)\w*_\d+$} [$master getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set port_count 0
foreach edge $spare_port_edges {
    lassign $edge edge_name patterns
    set registers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { set matched 1 }
        }
        if {!$matched} continue
        set register [port_register $bterm]
        if {$register eq ""} {
            error "spares: no register drives port [$bterm getName] through buffers, inverters and delay cells only"
        }
        if {$register ni $registers} {
            lappend registers $register
        }
    }
    # Along the edge: by y on the west and east edges, by x on the south
    set places {}
    foreach register $registers {
        lassign [centre $register] x y
        lappend places [list [expr {$edge_name eq "south" ? $x : $y}] $x $y]
    }
    set places [lsort -real -index 0 $places]
    set per_group [expr {[dict get $spare_standard $spare_select_kind] + [dict get $spare_port_extra $spare_select_kind]}]
    set chunks [expr {int(ceil(double([llength $places]) / $per_group))}]
    puts "spares: $edge_name edge, [llength $registers] output registers, $chunks port groups"
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
        set first [expr {$chunk * [llength $places] / $chunks}]
        set last  [expr {($chunk + 1) * [llength $places] / $chunks - 1}]
        set sum_x 0.0
        set sum_y 0.0
        foreach place [lrange $places $first $last] {
            set sum_x [expr {$sum_x + [lindex $place 1]}]
            set sum_y [expr {$sum_y + [lindex $place 2]}]
        }
        set size [expr {$last - $first + 1}]
        set x [expr {$sum_x / $size}]
        set y [expr {$sum_y / $size}]
        set region -
        set key [string map {\\ {}} [[lindex $registers 0] getName]]
        if {[dict exists $regions $key]} {
            set region [dict get $regions $key]
        }
        set cells $spare_standard
        dict for {cell extra} $spare_port_extra {
            dict incr cells $cell $extra
        }
        set name [format "p%s%d" [string index $edge_name 0] [expr {$chunk + 1}]]
        lappend groups [list $name port_$edge_name $region $x $y $cells]
        incr port_count
    }
}

set spare_cells 0
set spare_area 0.0
foreach group $groups {
    dict for {cell count} [lindex $group 5] {
        incr spare_cells $count
        set spare_area [expr {$spare_area + $count * [master_area [$db findMaster $cell]]}]
    }
}
puts [format "spares: %d groups (%d on the grid, %d port groups), %d spares and %d tie cells, %.0f um2 with the ties" \
    [llength $groups] [expr {[llength $groups] - $port_count}] $port_count $spare_cells [llength $groups] \
    [expr {$spare_area + [llength $groups] * [master_area [$db findMaster $spare_tie_cell]]}]]

# ------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------

# Fill and decap make way, except the fill that keeps each tie cell
# apart from its neighbours
set fill {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] in $fill_masters && ![string match conb_fill_* [$inst getName]]} {
        lappend fill $inst
    }
}
foreach inst $fill {
    odb::dbInst_destroy $inst
}
puts "spares: [llength $fill] fill and decap cells taken out"

# Every start cell locked in place and kept from sizing, every start
# net from buffering
set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
    $inst setDoNotTouch 1
}
set standing_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    incr standing_nets
}
puts "spares: [dict size $standing] start cells locked and kept from sizing, $standing_nets start nets kept from buffering"

# The global router follows every net that changes from here on
global_route -start_incremental

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

proc short {master} {
    return [string map {sky130_fd_sc_hd__ {}} $master]
}

# A group's cells, created unplaced, each input on the group's tie
# cell; returns the cells, the tie first
proc create_group {name cells} {
    global block db spare_prefix spare_tie_cell spare_tie_low spare_tie_high spare_high_pins
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] "${spare_prefix}${name}_tie"]
    if {$tie eq "NULL"} { error "spares: cannot create the tie of $name" }
    set low_net  [odb::dbNet_create $block "${spare_prefix}${name}_lo"]
    set high_net ""
    [$tie findITerm $spare_tie_low] connect $low_net
    set members [list $tie]
    dict for {cell count} $cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        for {set n 1} {$n <= $count} {incr n} {
            set inst [odb::dbInst_create $block $master "${spare_prefix}${name}_[short $cell]_$n"]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                if {"$cell/[$mterm getName]" in $spare_high_pins} {
                    if {$high_net eq ""} {
                        set high_net [odb::dbNet_create $block "${spare_prefix}${name}_hi"]
                        [$tie findITerm $spare_tie_high] connect $high_net
                    }
                    $iterm connect $high_net
                } else {
                    $iterm connect $low_net
                }
            }
            lappend members $inst
        }
    }
    return $members
}

set group_cells {}
foreach group $groups {
    lassign $group name kind region x y cells
    dict set group_cells $name [create_group $name $cells]
}
connect_supplies
lassign [keep_spares $spare_prefix] kept_cells kept_nets
puts "spares: dont_touch on $kept_cells spare and tie cells and $kept_nets tie nets by the prefix $spare_prefix"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each group's cells go, largest first, into the free sites nearest to
# its point that lie under no met1 wire of the start, every start cell
# locked: free runs of sites are found row
# by row in a window round the point, and each cell takes the place in
# them nearest to the point, in the row's orientation. A tie cell keeps
# a site free on each side, which gets plain fill as in the flow's own
# stage. The legalizer then runs over the whole block as a check, with
# the tie cells padded.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_list [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

# The start's met1 wiring and the vias that land on met1, from
# scripts/protect_wires.py: no spare goes under another net's wire,
# where the router would have to move that net to reach the spare
source $::env(SPARE_PROTECT)
set protected 0
dict for {y spans} $protected_rows {
    foreach {x0 x1} $spans {
        dict lappend occupied $y [list $x0 $x1]
        incr protected
    }
}
puts "spares: $protected spans of existing met1 wiring in [dict size $protected_rows] rows kept free of spares"

# Free runs of sites of the row at y between x0 and x1
proc free_runs {y x0 x1} {
    global row_list occupied
    set runs {}
    if {![dict exists $row_list $y]} { return $runs }
    set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    foreach row [dict get $row_list $y] {
        lassign $row row_x0 row_x1 orient
        set start [expr {max($row_x0, $x0)}]
        set end   [expr {min($row_x1, $x1)}]
        if {$start >= $end} continue
        set cursor $start
        foreach interval $taken {
            lassign $interval a b
            if {$b <= $cursor} continue
            if {$a >= $end} break
            if {$a > $cursor} {
                lappend runs [list $cursor $a $row_x0 $orient]
            }
            set cursor [expr {max($cursor, $b)}]
        }
        if {$cursor < $end} {
            lappend runs [list $cursor $end $row_x0 $orient]
        }
    }
    return $runs
}

set window_x [to_dbu 60]
set window_rows 16
proc place_group {members px py} {
    global window_x window_rows site_width row_height occupied spare_tie_cell place_padding
    set sorted [lsort -integer -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $members]
    set base_row [expr {$py - ($py % $row_height)}]
    foreach inst $sorted {
        set master [$inst getMaster]
        set width  [$master getWidth]
        set pad    [expr {[$master getName] eq $spare_tie_cell ? $place_padding * $site_width : 0}]
        set best ""
        set best_cost 1e18
        # the window grows where it holds no free run wide enough
        for {set scale 1} {$best eq "" && $scale <= 8} {set scale [expr {$scale * 2}]} {
        set rows_now [expr {$window_rows * $scale}]
        set half_x [expr {$window_x * $scale}]
        for {set step [expr {-$rows_now}]} {$step <= $rows_now} {incr step} {
            set y [expr {$base_row + $step * $row_height}]
            set dy [expr {abs($y + $row_height / 2 - $py)}]
            if {$dy >= $best_cost} continue
            foreach run [free_runs $y [expr {$px - $half_x}] [expr {$px + $half_x}]] {
                lassign $run a b origin orient
                # the cell with its padding inside the run, on the site grid
                set low  [expr {$a + $pad}]
                set high [expr {$b - $pad - $width}]
                set low  [expr {$origin + int(ceil(double($low - $origin) / $site_width)) * $site_width}]
                set high [expr {$origin + int(floor(double($high - $origin) / $site_width)) * $site_width}]
                if {$high < $low} continue
                set want [expr {$px - $width / 2}]
                set x [expr {$origin + int(round(double($want - $origin) / $site_width)) * $site_width}]
                set x [expr {min(max($x, $low), $high)}]
                # no spare over an SRAM's keep-out or in the east end
                set centre_x [expr {($x + $width / 2) / [dbu]}]
                set centre_y [expr {($y + $row_height / 2) / [dbu]}]
                if {[kept_out $centre_x $centre_y] || $centre_x > $::east_end} continue
                set cost [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $x $y $orient]
                }
            }
        }
        }
        if {$best eq ""} {
            error "spares: no free sites for [$inst getName] within the window"
        }
        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend occupied $y [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
    }
}

foreach group $groups {
    lassign $group name kind region x y
    place_group [dict get $group_cells $name] [to_dbu $x] [to_dbu $y]
}

# ------------------------------------------------------------------
# Cover
# ------------------------------------------------------------------

# Every logic cell outside the keep-outs and the empty east end (east
# of the northern SRAM row's keep-out) must have a spare of every
# combinational kind of the standard group within the plan's reach. Where the grid's
# groups leave cells uncovered (at the band's edges and where dense
# logic pushed a group's cells away), an edge group goes to the mean
# place of the uncovered cells within half a pitch of each other, in
# up to three rounds. The logic cells' places are taken to 5 um, so the
# stage holds them to the reach less 5 um.

set cover_places {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst] || [string match "${spare_prefix}*" [$inst getName]]} continue
    lassign [centre $inst] x y
    if {[kept_out $x $y] || $x > $east_end} continue
    dict incr cover_places [list [expr {round($x / 5.0) * 5}] [expr {round($y / 5.0) * 5}]]
}

proc uncovered {} {
    global block spare_prefix spare_standard spare_tie_cell spare_reach cover_places spare_cover_except
    set size 50.0
    set buckets {}
    foreach inst [$block getInsts] {
        if {![string match "${spare_prefix}*" [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {$master eq $spare_tie_cell || ![dict exists $spare_standard $master] || $master in $spare_cover_except} continue
        lassign [centre $inst] x y
        dict lappend buckets [list [expr {int(floor($x / $size))}] [expr {int(floor($y / $size))}]] [list $master $x $y]
    }
    set kinds [lmap kind [dict keys $spare_standard] {expr {$kind in $spare_cover_except ? [continue] : $kind}}]
    set reach_buckets [expr {int(ceil($spare_reach / $size))}]
    set missing {}
    dict for {place count} $cover_places {
        lassign $place x y
        set bx [expr {int(floor($x / $size))}]
        set by [expr {int(floor($y / $size))}]
        set found {}
        for {set i [expr {$bx - $reach_buckets}]} {$i <= $bx + $reach_buckets} {incr i} {
            for {set j [expr {$by - $reach_buckets}]} {$j <= $by + $reach_buckets} {incr j} {
                if {![dict exists $buckets [list $i $j]]} continue
                foreach spare [dict get $buckets [list $i $j]] {
                    lassign $spare master sx sy
                    if {abs($sx - $x) + abs($sy - $y) <= $spare_reach - 5.0} {
                        dict set found $master 1
                    }
                }
            }
        }
        if {[dict size $found] < [llength $kinds]} {
            lappend missing [list $x $y $count]
        }
    }
    return $missing
}

set edge_groups 0
for {set round 1} {$round <= 3} {incr round} {
    set missing [uncovered]
    set cells 0
    foreach place $missing { incr cells [lindex $place 2] }
    puts "spares: cover round $round, [llength $missing] places of $cells logic cells lack a kind within [format %.0f $spare_reach] um"
    if {![llength $missing]} break
    while {[llength $missing]} {
        lassign [lindex $missing 0] x0 y0
        set near {}
        set rest {}
        foreach place $missing {
            lassign $place x y
            if {abs($x - $x0) + abs($y - $y0) <= $spare_pitch / 2} {
                lappend near $place
            } else {
                lappend rest $place
            }
        }
        set missing $rest
        set sum_x 0.0
        set sum_y 0.0
        set weight 0
        foreach place $near {
            lassign $place x y count
            set sum_x [expr {$sum_x + $x * $count}]
            set sum_y [expr {$sum_y + $y * $count}]
            incr weight $count
        }
        set x [expr {$sum_x / $weight}]
        set y [expr {$sum_y / $weight}]
        set name [format "e%02d" [incr edge_groups]]
        set members [create_group $name $spare_standard]
        dict set group_cells $name $members
        lappend groups [list $name edge [nearest_region $x $y] $x $y $spare_standard]
        connect_supplies
        keep_spares $spare_prefix
        place_group $members [to_dbu $x] [to_dbu $y]
    }
}
puts "spares: $edge_groups edge groups added for the cover"

set spare_cells 0
set spare_area 0.0
set kinds_count {}
foreach group $groups {
    dict incr kinds_count [lindex $group 1]
    dict for {cell count} [lindex $group 5] {
        incr spare_cells $count
        set spare_area [expr {$spare_area + $count * [master_area [$db findMaster $cell]]}]
    }
}
puts [format "spares: %d groups (%s), %d spares and %d tie cells, %.0f um2 with the ties" \
    [llength $groups] [join [lmap {kind count} $kinds_count {format "%d %s" $count $kind}] ", "] \
    $spare_cells [llength $groups] \
    [expr {$spare_area + [llength $groups] * [master_area [$db findMaster $spare_tie_cell]]}]]
set places {}
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        dict set places [$inst getName] [$inst getLocation]
    }
}
set_placement_padding -masters $spare_tie_cell -left $place_padding -right $place_padding
detailed_placement
set_placement_padding -masters $spare_tie_cell -left 0 -right 0
set shifted 0
dict for {name place} $places {
    if {[[$block findInst $name] getLocation] ne $place} {
        incr shifted
    }
}
puts "spares: the legalizer moved $shifted of [dict size $places] spare and tie cells"

set fill_one [$db findMaster sky130_fd_sc_hd__fill_1]
set site     [$fill_one getWidth]
set rows     [$block getRows]
set tie_fill 0
foreach group $groups {
    set tie [$block findInst "${spare_prefix}[lindex $group 0]_tie"]
    lassign [$tie getLocation] x y
    foreach {side offset} [list left [expr {-$site}] right [[$tie getMaster] getWidth]] {
        set inside 0
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x + $offset && $x + $offset + $site <= [$box xMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} continue
        set filler [odb::dbInst_create $block $fill_one "conb_fill_${side}_[$tie getId]"]
        $filler setOrient [$tie getOrient]
        $filler setLocation [expr {$x + $offset}] $y
        $filler setPlacementStatus PLACED
        incr tie_fill
    }
}
puts "spares: $tie_fill fill cells beside the new tie cells"

# Start cells: none may have moved or changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name]} continue
    if {[dict get $standing $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr moved
        puts "spares: start cell $name moved or changed"
    }
}
if {$moved} {
    error "spares: $moved start cells moved or changed in placement"
}

# Each group's spread: its cells' mean place against its point, and its
# furthest cell
set worst_offset 0.0
set worst_reach 0.0
foreach group $groups {
    lassign $group name kind region x y
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $group_cells $name]
    foreach inst $members {
        lassign [centre $inst] cx cy
        set sum_x [expr {$sum_x + $cx}]
        set sum_y [expr {$sum_y + $cy}]
        set worst_reach [expr {max($worst_reach, abs($cx - $x) + abs($cy - $y))}]
    }
    set offset [expr {abs($sum_x / [llength $members] - $x) + abs($sum_y / [llength $members] - $y)}]
    set worst_offset [expr {max($worst_offset, $offset)}]
}
puts [format "spares: groups' mean places at most %.2f um from their points, furthest cell %.2f um" \
    $worst_offset $worst_reach]

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

global_route -end_incremental
filler_placement $fill_cells
connect_supplies
detailed_route \
    -output_drc $::env(STAGE_DIR)/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_iterations

# Antenna repair, each round followed by the router
proc antennas {} {
    global signal_layers route_iterations standing
    for {set round 1} {$round <= 3} {incr round} {
        set count [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
        puts "spares: antenna check $round, $count nets break antenna rules"
        if {$count == 0} { return 0 }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
        repair_antennas -iterations 5 -ratio_margin 30
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        detailed_placement
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        detailed_route \
            -output_drc $::env(STAGE_DIR)/drc.rpt \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer [lindex [split $signal_layers -] 1] \
            -droute_end_iter $route_iterations
    }
    return [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
}
antennas
check_placement -verbose

# ------------------------------------------------------------------
# Save and extract
# ------------------------------------------------------------------

# The views are written before the extraction, which drops the router's
# patches. dont_touch on the start cells and nets is lifted; the
# spares' is set again by every later stage (keep.tcl).
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {![string match "${spare_prefix}*" [$net getName]]} {
        $net setDoNotTouch 0
    }
}
write_db      $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def     $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v

foreach corner {slow fast} rules [list $::env(RULES_SLOW) $::env(RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(STAGE_DIR)/$corner.spef
}
read_parasitics $::env(STAGE_DIR)/slow.spef $::env(STAGE_DIR)/fast.spef

# ------------------------------------------------------------------
# Figures after and the group report
# ------------------------------------------------------------------

set violations 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
    set channel [open $::env(STAGE_DIR)/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antenna_nets [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "spares: $violations violations left by the router, $antenna_nets nets break antenna rules"

west_figures $::env(STAGE_DIR)/after.rpt "spares: after the spares" $port_registers $select_registers
set after [west_misses 0.0 0.0]
puts "spares: $after endpoints under zero after the spares"

# The start cells can't be resized, so a net that the router's detours
# take over the slew limit stops the stage; the nets near the limit are
# kept from detours (paths.tcl)
set slew_over [sta::max_slew_violation_count]
puts "spares: $slew_over pins over their slew limit after the spares"
if {$slew_over > 0} {
    report_check_types -max_slew -violators -digits 4
    error "spares: $slew_over pins over their slew limit after the spares"
}

# One line a group, then one a cell, with its dont_touch as the stage
# left it before the save
set channel [open $::env(STAGE_DIR)/groups.rpt w]
puts $channel "# Generated by eco/spares/spares.tcl: the spare groups"
puts $channel "# group kind region point_x point_y cells"
foreach group $groups {
    lassign $group name kind region x y cells
    puts $channel [format "group %s %s %s %.3f %.3f %d" $name $kind $region $x $y \
        [llength [dict get $group_cells $name]]]
}
puts $channel "# cell group master x y dont_touch"
foreach group $groups {
    set name [lindex $group 0]
    foreach inst [dict get $group_cells $name] {
        lassign [centre $inst] cx cy
        puts $channel [format "cell %s %s %s %.3f %.3f %d" [$inst getName] $name [[$inst getMaster] getName] \
            $cx $cy [$inst isDoNotTouch]]
    }
}
close $channel

source $::env(FLOW_DIR)/summary.tcl
