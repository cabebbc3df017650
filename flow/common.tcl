# ------------------------------------------------------------------
# common.tcl: helpers shared by the layout stages
# ------------------------------------------------------------------

proc dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
    return [expr {round($microns * [dbu])}]
}

proc master_area {master} {
    set size [expr {double([dbu])}]
    return [expr {[$master getWidth] / $size * [$master getHeight] / $size}]
}

# Scan twin of a flop master: df* becomes sdf*, edf* becomes sedf*, at
# the same drive if the library has it, else at the nearest lower one
proc scan_twin {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)_(\d+)$} [$master getName] -> prefix base drive]} {
        return ""
    }
    set db [ord::get_db]
    for {set size $drive} {$size >= 1} {incr size -1} {
        set twin [$db findMaster "${prefix}s${base}_${size}"]
        if {$twin ne "NULL"} {
            return $twin
        }
    }
    error "no scan twin for [$master getName]"
}

proc grid_below {value grid offset} {
    set steps [expr {floor(($value - $offset) / $grid)}]
    return [expr {round(($steps * $grid + $offset) * 200.0) / 200.0}]
}

proc grid_above {value grid offset} {
    set steps [expr {ceil(($value - $offset) / $grid)}]
    return [expr {round(($steps * $grid + $offset) * 200.0) / 200.0}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc place_macro_at {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc inst_box {inst} {
    set box  [$inst getBBox]
    set size [expr {double([dbu])}]
    return [list [expr {[$box xMin] / $size}] [expr {[$box yMin] / $size}] \
                 [expr {[$box xMax] / $size}] [expr {[$box yMax] / $size}]]
}

# Lower and upper edge of the band between the SRAM rows, with halos
proc band_limits {} {
    global macro_halo
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set top   [expr {[$die yMax] / double([dbu])}]
    set low   0.0
    set high  $top
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [inst_box $inst] x0 y0 x1 y1
        if {$y0 > $top / 2} {
            set high [expr {min($high, $y0 - $macro_halo)}]
        } else {
            set low [expr {max($low, $y1 + $macro_halo)}]
        }
    }
    return [list $low $high]
}

proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    $blockage setSoft
    return $blockage
}

# Cell and SRAM supply pins onto the two supply nets, also for cells
# added since the last call
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$}  -power
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$}  -ground
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
    global_connect
}
