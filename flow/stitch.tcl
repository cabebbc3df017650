# ------------------------------------------------------------------
# stitch.tcl: scan chains stitched by location
# ------------------------------------------------------------------

set block     [ord::get_db_block]
set db        [ord::get_db]
set size      [expr {double([$block getDbUnitsPerMicron])}]
set lockup    [$db findMaster $scan_lockup_master]
set repeater  [$db findMaster $port_buffer]

proc inst_center {inst} {
    set box  [$inst getBBox]
    set size [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $size}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $size}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_first_stage {inst} {
    return [string match "*first_stage*" [$inst getName]]
}

# ------------------------------------------------------------------
# Flops by clock root
# ------------------------------------------------------------------

# Each root is followed from its port through the clock mux, buffers
# and clock gates. Flops behind a gate are kept apart from the ungated
# ones of the same root.
set roots {}
foreach port $scan_roots {
    set nets [list [[$block findBTerm $port] getNet] 0]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net gated]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
                dict lappend roots "$port [expr {$gated ? "gated" : "root"}]" $inst
                set flop_root([$inst getName]) $port
                if {$gated} {
                    set gated_flop([$inst getName]) 1
                }
            } elseif {[regexp {__s?dlclkp_} $master]} {
                lappend nets [output_net $inst] 1
            } elseif {[regexp {__(clk)?(buf|inv|mux2)} $master] && [output_net $inst] ne "NULL"} {
                lappend nets [output_net $inst] $gated
            }
        }
    }
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr flop_count
    }
}
set traced 0
dict for {key flops} $roots {
    puts [format "stitch: %-16s %5d flops" $key [llength $flops]]
    incr traced [llength $flops]
}
if {$traced != $flop_count} {
    error "stitch: $traced of $flop_count scan flops traced to a clock root"
}

# ------------------------------------------------------------------
# Chain assignment
# ------------------------------------------------------------------

# Chains take equal shares of the flops. The main root is cut into
# strips along x, and each smaller root goes to the chain whose strip
# holds its centre.
set main_root   [lindex $scan_roots 0]
set main_flops  {}
dict for {key flops} $roots {
    if {[lindex $key 0] eq $main_root} {
        foreach inst $flops {
            lassign [inst_center $inst] x y
            lappend main_flops [list $inst $x $y]
        }
    }
}
set main_flops [lsort -real -index 1 $main_flops]

set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_lengths [expr {($flop_count * ($chain + 1)) / $scan_chains - ($flop_count * $chain) / $scan_chains}]
}

set foreign {}
foreach port [lrange $scan_roots 1 end] {
    set flops {}
    foreach key [dict keys $roots "$port *"] {
        lappend flops {*}[dict get $roots $key]
    }
    if {![llength $flops]} continue
    set sum 0.0
    foreach inst $flops {
        set sum [expr {$sum + [lindex [inst_center $inst] 0]}]
    }
    set centre [expr {$sum / [llength $flops]}]
    set rank 0
    foreach entry $main_flops {
        if {[lindex $entry 1] < $centre} {
            incr rank
        }
    }
    set chain [expr {min($scan_chains - 1, ($rank * $scan_chains) / [llength $main_flops])}]
    while {[dict exists $foreign $chain]} {
        set chain [expr {($chain + $scan_chains - 1) % $scan_chains}]
    }
    dict set foreign $chain [list $port $flops]
}

# ------------------------------------------------------------------
# Order along each chain
# ------------------------------------------------------------------

# Serpentine over bins of rows, from the bottom or the top bin
proc serpentine {entries pitch from_top} {
    if {![llength $entries]} {
        return {}
    }
    set ys [lmap entry $entries {lindex $entry 2}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set bin [expr {int((($from_top ? $y1 - $y : $y - $y0)) / $pitch)}]
        lappend keyed [list $inst [expr {$bin % 2 ? -$x : $x}] $bin]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    return [lmap entry $keyed {lindex $entry 0}]
}

# A synchronizer's first stage stays off both ends of a part
proc keep_off_ends {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $order $index]]} break
    }
    if {$index >= 0 && $index != $last} {
        set moved [lindex $order $index]
        set order [lreplace $order $index $index [lindex $order $last]]
        set order [lreplace $order $last $last $moved]
    }
    for {set index 0} {$index <= $last} {incr index} {
        if {![is_first_stage [lindex $order $index]]} break
    }
    if {$index <= $last && $index != 0} {
        set moved [lindex $order $index]
        set order [lreplace $order $index $index [lindex $order 0]]
        set order [lreplace $order 0 0 $moved]
    }
    return $order
}

proc distance {from to} {
    lassign [inst_center $from] x0 y0
    lassign [inst_center $to] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc path_length {order} {
    set length 0.0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        set length [expr {$length + [distance $from $to]}]
    }
    return $length
}

# Both ends of a chain are gated flops, because the scan ports are timed
# against the mean clk_core arrival, which the ungated flops and the
# smaller roots miss. The gated flops run up the west half of the strip
# and back down its east half, so both ends lie near the scan pins. The
# ungated flops, then the smaller root, go in as one detour where it
# adds the least wire.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [lindex $chain_lengths $chain]
    set other {}
    if {[dict exists $foreign $chain]} {
        set other [lindex [dict get $foreign $chain] 1]
        set count [expr {$count - [llength $other]}]
    }
    set strip [lrange $main_flops $start [expr {$start + $count - 1}]]
    incr start $count

    set gated   {}
    set ungated {}
    foreach entry $strip {
        if {[info exists gated_flop([[lindex $entry 0] getName])]} {
            lappend gated $entry
        } else {
            lappend ungated $entry
        }
    }
    if {[llength $gated] < 2} {
        error "stitch: chain $chain holds [llength $gated] gated flops, too few for both ends"
    }

    set half  [expr {[llength $gated] / 2}]
    set up    [keep_off_ends [serpentine [lrange $gated 0 [expr {$half - 1}]] $scan_row_pitch 0]]
    set down  [keep_off_ends [serpentine [lrange $gated $half end] $scan_row_pitch 1]]
    set spine [concat $up $down]

    set other_entries [lmap inst $other {concat $inst [inst_center $inst]}]
    if {![llength $ungated] && ![llength $other]} {
        lappend chains $spine
        continue
    }
    set best {}
    foreach ungated_from_top {0 1} {
        foreach other_from_top {0 1} {
            set first  [keep_off_ends [serpentine $ungated $scan_row_pitch $ungated_from_top]]
            set second [keep_off_ends [serpentine $other_entries $scan_row_pitch $other_from_top]]
            set detour [concat $first $second]
            set inner  [path_length $detour]
            for {set index 1} {$index < [llength $spine]} {incr index} {
                set before [lindex $spine [expr {$index - 1}]]
                if {[is_first_stage $before]} continue
                set after [lindex $spine $index]
                set cost [expr {$inner + [distance $before [lindex $detour 0]] +
                                [distance [lindex $detour end] $after] - [distance $before $after]}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $index $detour]
                }
            }
        }
    }
    lassign $best cost index detour
    lappend chains [concat [lrange $spine 0 [expr {$index - 1}]] $detour [lrange $spine $index end]]
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

proc link_scan_input {inst net} {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
        $scd disconnect
    }
    $scd connect $net
}

proc place_near {inst x y} {
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
}

# Drops a cell that nothing reads any more, and then whatever fed
# only that cell
proc drop_unread {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                drop_unread [$iterm getInst]
            }
        }
    }
}

proc clean_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Clock net of a flop, with its driver and root
proc clock_label {inst} {
    global flop_root gated_flop
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    set kind [expr {[info exists gated_flop([$inst getName])] ? "gated" : "root"}]
    return "[$net getName] ($flop_root([$inst getName]) $kind, $driver)"
}

# A lockup latch goes wherever the chain changes root, and where it
# steps from the ungated part of a root into a gated region, which is
# clocked later
proc needs_lockup {from to} {
    global flop_root gated_flop
    set from_name [$from getName]
    set to_name   [$to getName]
    if {$flop_root($from_name) ne $flop_root($to_name)} {
        return 1
    }
    return [expr {![info exists gated_flop($from_name)] && [info exists gated_flop($to_name)]}]
}

# Port ends on gated flops other than a synchronizer's first stage
proc check_chain_ends {chain order} {
    global gated_flop
    foreach end [list [lindex $order 0] [lindex $order end]] {
        if {![info exists gated_flop([$end getName])] || [is_first_stage $end]} {
            error "stitch: chain $chain ends on [clean_name $end], [clock_label $end]"
        }
    }
}

set chain 0
set lockups 0
foreach order $chains {
    check_chain_ends $chain $order
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_net   [$in_port getNet]
    set out_net  [$out_port getNet]

    # Input buffer at the port
    set first [lindex $order 0]
    set buffer [odb::dbInst_create $block $repeater "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $buffered
    place_near $buffer {*}[inst_center $first]
    link_scan_input $first $buffered

    # Lockup latches are open while the launching clock is low, and are
    # clocked from that flop's own clock net so that they join its tree
    set previous $first
    set wire 0.0
    set latches {}
    foreach inst [lrange $order 1 end] {
        set wire [expr {$wire + [distance $previous $inst]}]
        if {[needs_lockup $previous $inst]} {
            set suffix "${chain}_[llength $latches]"
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$suffix"]
            set latched [odb::dbNet_create $block "scan_lockup_q_$suffix"]
            [$latch findITerm D] connect [q_net $previous]
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $latched
            lassign [inst_center $previous] x0 y0
            lassign [inst_center $inst] x1 y1
            place_near $latch [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
            link_scan_input $inst $latched
            lappend latches [list "scan_lockup_$suffix" $previous $inst]
        } else {
            link_scan_input $inst [q_net $previous]
        }
        set previous $inst
    }
    incr lockups [llength $latches]

    # The RTL ties the output low. The tie and its buffers go. The last
    # flop is a functional register too, so a buffer beside it takes the
    # long wire to the port buffer off its functional fanout.
    set old_driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_driver $iterm
        }
    }
    if {$old_driver ne "NULL"} {
        $old_driver disconnect
        drop_unread [$old_driver getInst]
    }
    set driver [odb::dbInst_create $block $repeater "scan_out_driver_$chain"]
    set driven [odb::dbNet_create $block "scan_out_driven_$chain"]
    [$driver findITerm A] connect [q_net $previous]
    [$driver findITerm X] connect $driven
    place_near $driver {*}[inst_center $previous]
    set buffer [odb::dbInst_create $block $repeater "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $out_net
    place_near $buffer {*}[inst_center $previous]

    # Chain structure
    puts [format "stitch: chain %d  %4d flops  %d lockups  %7.0f um" $chain [llength $order] [llength $latches] $wire]
    puts "stitch:   first   [clean_name $first]  [clock_label $first]"
    foreach entry $latches {
        lassign $entry name from to
        puts "stitch:   $name  [clean_name $from] [clock_label $from] -> [clean_name $to] [clock_label $to]"
    }
    puts "stitch:   last    [clean_name $previous]  [clock_label $previous]"
    incr chain
}

# Flops whose own Q net is left without a load keep no SCD loop
set own_loops 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
    set q [$inst findITerm Q]
    if {[$q getNet] eq [$scd getNet]} {
        incr own_loops
    }
}
if {$own_loops} {
    error "stitch: $own_loops flops still shift from their own Q"
}
puts "stitch: $scan_chains chains, $flop_count flops, $lockups lockup latches"

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

set nets  [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set widest 0
set sce 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} {
                lappend next [output_net $inst]
                incr buffers
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                incr sce
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr depth
}
puts "stitch: scan_en tree $buffers buffers, $depth levels, largest fanout $widest, $sce SCE pins"

# ------------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------------

# Pins follow their new loads, and the port buffers then move to
# their pins
source $::env(FLOW_DIR)/pins.tcl

set core [$block getCoreArea]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] kind {in out} {
        set box [[$block findBTerm $port] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / $size}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / $size}]
        place_near [$block findInst "scan_${kind}_buffer_$chain"] $x $y
    }
}
