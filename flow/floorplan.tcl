# ------------------------------------------------------------------
# floorplan.tcl: outline, SRAM rows, pins and taps
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline from the netlist area
# ------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace
# them right after the floorplan
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Taps cover a fixed share of the rows, which cover the core less
# the macros
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set tap        [[ord::get_db] findMaster $tap_master]
set tap_share  [expr {[master_area $tap] / ($row_height * 2.0 * $tap_distance)}]

set placed_area [expr {$cell_area * (1.0 + $place_growth)}]
set core_area   [expr {($placed_area + (1.0 - $tap_share) * $macro_area) / ($target_utilization - $tap_share)}]
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# The outline is fixed from RTL freeze on, and the area above only
# reports how far the cells have moved from it
if {[info exists frozen_core]} {
    puts [format "floorplan: area gives %.2f x %.2f um, frozen outline used" $core_width $core_height]
    lassign $frozen_core core_width core_height
}

set core_x0     [snap_up $core_margin $site_width]
set core_y0     [snap_up $core_margin $row_height]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_width   [expr {$core_width + 2.0 * $core_x0}]
set die_height  [expr {$core_height + 2.0 * $core_y0}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, tap share %.4f" $cell_area $macro_area $tap_share]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site_name

source $::env(PLATFORM_DIR)/make_tracks.tcl

# ------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------

# History banks and the soft-decision memory are told apart by
# master and name, the two rings are the other 256x32 instances
set rings     {}
set histories {}
set softs     {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $soft_master} {
        lappend softs $inst
    } elseif {$master eq $history_master && [regexp {history(\d)} $name -> bank]} {
        lappend histories [list $bank $inst]
    } elseif {$master eq $ring_master} {
        lappend rings [list $name $inst]
    }
}
set rings     [lmap pair [lsort -index 0 $rings] {lindex $pair 1}]
set histories [lmap pair [lsort -integer -index 0 $histories] {lindex $pair 1}]
if {[llength $rings] != 2 || [llength $histories] != 4 || [llength $softs] != 1} {
    error "floorplan: expected 2 rings, 4 history banks and 1 soft memory, found [llength $rings], [llength $histories], [llength $softs]"
}

set north_row [list [lindex $rings 0] [lindex $histories 0] [lindex $histories 1] [lindex $softs 0]]
set south_row [list [lindex $rings 1] [lindex $histories 2] [lindex $histories 3]]

# Each row keeps its channel to the core edge and is moved further
# from the edge onto the routing grid
set north_top [grid_below [expr {$core_y1 - $edge_channel}] $macro_grid $macro_grid_offset]
set x [expr {$core_x0 + $edge_channel}]
foreach inst $north_row {
    set master [$inst getMaster]
    set x [snap_up $x $site_width]
    place_macro_at $inst $x [expr {$north_top - [$master getHeight] / double($dbu)}] $north_orientation
    set x [expr {$x + [$master getWidth] / double($dbu) + $macro_gap}]
}

set x [expr {$core_x0 + $edge_channel}]
foreach inst $south_row {
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set south_top [grid_above [expr {$core_y0 + $edge_channel + $height}] $macro_grid $macro_grid_offset]
    set x [snap_up $x $site_width]
    place_macro_at $inst $x [expr {$south_top - $height}] $south_orientation
    set x [expr {$x + [$master getWidth] / double($dbu) + $macro_gap}]
}

# ------------------------------------------------------------------
# Halos and channel blockages
# ------------------------------------------------------------------

set halo [to_dbu $macro_halo]
foreach inst [concat $north_row $south_row] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Logic left in the channels between and behind the SRAMs crowds the
# routes to their write ports, so global placement is kept out of them
foreach inst $north_row {
    lassign [inst_box $inst] x0 y0 x1 y1
    soft_blockage $x0 $y1 $x1 $core_y1
}
foreach inst $south_row {
    lassign [inst_box $inst] x0 y0 x1 y1
    soft_blockage $x0 $core_y0 $x1 $y0
}
foreach row [list $north_row $south_row] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lassign [inst_box $left]  lx0 ly0 lx1 ly1
        lassign [inst_box $right] rx0 ry0 rx1 ry1
        soft_blockage $lx1 [expr {min($ly0, $ry0)}] $rx0 [expr {max($ly1, $ry1)}]
    }
}

# ------------------------------------------------------------------
# Taps and rows
# ------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/pins.tcl

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
