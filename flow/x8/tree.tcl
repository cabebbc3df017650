# ------------------------------------------------------------------
# tree.tcl: regional clock trees of the derivative
# ------------------------------------------------------------------

# Centre of a clock sink in database units. An SRAM's clock pin lies
# on its edge, far from the macro's centre, so its own pin box counts.
proc sink_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock sinks as {pin x y}, macros apart from cells. Without pins
# given, every load of the net counts.
proc clock_sinks {net {pins {}}} {
    set cells  {}
    set macros {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[llength $pins] && $name ni $pins} continue
        set entry [concat [list $name] [sink_point $iterm]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $entry
        } else {
            lappend cells $entry
        }
    }
    return [list $cells $macros]
}

# Cuts the entries into parts of near-equal count, each cut across the
# longer side of the box of its entries
proc partition {entries parts} {
    if {$parts <= 1} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
    set first  [expr {$parts / 2}]
    set cut    [expr {[llength $sorted] * $first / $parts}]
    return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [partition [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Fewest parts of at most size entries, each also cut further until
# it spans at most span microns, if a span is given
proc bisect {entries size {span 0.0}} {
    set parts [partition $entries [expr {int(ceil([llength $entries] / double($size)))}]]
    if {$span <= 0.0} {
        return $parts
    }
    set limit [expr {$span * [dbu]}]
    set result {}
    foreach part $parts {
        set xs [lmap entry $part {lindex $entry 1}]
        set ys [lmap entry $part {lindex $entry 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $part] > 1 && max($width, $height) > $limit} {
            lappend result {*}[bisect [lindex [partition $part 2] 0] $size $span] \
                           {*}[bisect [lindex [partition $part 2] 1] $size $span]
        } else {
            lappend result $part
        }
    }
    return $result
}

proc centre {group} {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group])}]
    return [list $x $y]
}

# One buffer for each group, driving the group's pins. Placed at the
# group's centre, or with a point given, at that point and moved by
# reach towards the group. Returns the new buffers' inputs as entries
# for the level above.
proc buffer_groups {groups master prefix {point {}} {reach 0.0}} {
    set size [expr {double([dbu])}]
    set made {}
    set index [llength [get_cells -quiet "${prefix}_*"]]
    foreach group $groups {
        lassign [centre $group] x y
        if {[llength $point]} {
            lassign $point px py
            set distance [expr {max(hypot($x - $px, $y - $py), 1.0)}]
            set step [expr {min($reach * $size, $distance) / $distance}]
            set x [expr {$px + ($x - $px) * $step}]
            set y [expr {$py + ($y - $py) * $step}]
        }
        set name "${prefix}_$index"
        set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [lmap entry $group {lindex $entry 0}]] \
            -location [list [expr {$x / $size}] [expr {$y / $size}]] -buffer_name $name -net_name $name]
        lappend made [list "[get_full_name $buffer]/A" [expr {round($x)}] [expr {round($y)}]]
        incr index
    }
    return $made
}

# Leaves of at most leaf_size cells within clock_leaf_span stand at
# their clusters' centres.
# Branches beside the driver take at most branch_leaves leaves each,
# so that every long wire has a strong buffer of its own, and roots
# beside the driver take root_branches branches each, so that a weak
# driver sees few loads on a short wire. Each SRAM pin gets a leaf and
# a branch of its own. A leaf further than relay from the driver gets
# a relay buffer beside it and a branch of its own, which hangs on the
# driver in place of a root, so that it sees the same number of
# stages. Without root_branches the branches hang on the driver.
# Returns the number of loads left on the driver.
proc build_star {net pins prefix leaf_size branch_leaves root_branches master point reach relay} {
    global clock_relay_span clock_leaf_span clock_sram_split
    lassign [clock_sinks $net $pins] cells macros
    lassign $point px py
    set size [expr {double([dbu])}]
    set near    {}
    set branches {}
    set relayed {}
    set far     {}
    foreach leaf [buffer_groups [bisect $cells $leaf_size $clock_leaf_span] $master ${prefix}_leaf] {
        lassign $leaf pin x y
        if {abs($x - $px) + abs($y - $py) > $relay * $size} {
            lappend far $leaf
        } else {
            lappend near $leaf
        }
    }
    if {[llength $far]} {
        set relayed [buffer_groups [bisect $far $branch_leaves $clock_relay_span] $master ${prefix}_branch $point $reach]
    }
    if {[llength $near]} {
        set branches [buffer_groups [bisect $near $branch_leaves] $master ${prefix}_branch $point $reach]
    }

    # A branch that drove the whole wire to a far SRAM pin gave the pin
    # the latest arrival of its region, so the leaf stands half way.
    foreach macro $macros {
        lassign $macro pin x y
        set distance [expr {hypot($x - $px, $y - $py) / $size}]
        if {$distance > $clock_sram_split} {
            set leaf [buffer_groups [list [list $macro]] $master ${prefix}_leaf $point [expr {$distance / 2.0}]]
        } else {
            set leaf [buffer_groups [list [list $macro]] $master ${prefix}_leaf]
        }
        lappend branches {*}[buffer_groups [list $leaf] $master ${prefix}_branch $point $reach]
    }
    if {$root_branches == 0} {
        return [expr {[llength $branches] + [llength $relayed]}]
    }
    set roots [buffer_groups [bisect $branches $root_branches] $master ${prefix}_root $point [expr {$reach / 2.0}]]
    return [expr {[llength $roots] + [llength $relayed]}]
}

# Location of an instance's centre in database units
proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
