# ------------------------------------------------------------------
# compare_views.tcl: timing model against the routed block
# ------------------------------------------------------------------

# The model cannot be linked in a session that holds the routed
# database, so each corner takes two sessions. The block side keeps
# its figures in the work folder, and the model side adds its own and
# writes the table.

set inputs {
    smp_i[5]  clk_core
    fs_ready  clk_fs
    cfg_req   clk_cfg
}
set outputs {
    frq_word[9]  clk_core
    fs_valid     clk_fs
    cfg_ack      clk_cfg
}

set side   $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set work   $::env(COMPARE_WORK)
set design $::env(DESIGN)

# Port arcs as the model defines them: setup and hold against the
# clock port with the data at the port at the clock edge, and the
# clock-to-output delay, all without uncertainty
proc port_figures {port clock period direction} {
    set port_object [get_ports $port]
    if {$direction eq "input"} {
        set late  [find_timing_paths -from $port_object -path_delay max -path_group $clock]
        set early [find_timing_paths -from $port_object -path_delay min -path_group $clock]
    } else {
        set late  [find_timing_paths -to $port_object -path_delay max -path_group $clock]
        set early [find_timing_paths -to $port_object -path_delay min -path_group $clock]
    }
    if {![llength $late] || ![llength $early]} {
        error "no $clock path at $port"
    }
    if {$direction eq "input"} {
        return [list setup [expr {$period - [get_property $late slack]}] \
                     hold  [expr {-[get_property $early slack]}]]
    }
    return [list "out max" [get_property $late arrival] \
                 "out min" [get_property $early arrival]]
}

proc measure {} {
    global inputs outputs
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    foreach {port clock} $inputs {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
    foreach {port clock} $outputs {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
    set figures {}
    foreach {port clock} [concat $inputs $outputs] {
        set direction [expr {[dict exists $inputs $port] ? "input" : "output"}]
        set period [get_property [get_clocks $clock] period]
        foreach {arc value} [port_figures $port $clock $period $direction] {
            lappend figures [list $port $clock $arc $value]
        }
    }
    return $figures
}

foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}

# ------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------

# The constraints are read as if before the tree, so that no port
# delay has a reference pin and each compared port can take a new one
if {$side eq "block"} {
    read_db $::env(COMPARE_DB)
    read_spef $::env(COMPARE_SPEF)
    read_sdc $::env(COMPARE_SDC)

    set channel [open $work/block_$corner.txt w]
    foreach figure [measure] {
        puts $channel $figure
    }
    close $channel
    exit
}

# ------------------------------------------------------------------
# Model in a wrapper
# ------------------------------------------------------------------

read_liberty $::env(COMPARE_MODEL)

# Bus bits are gathered into buses, the form in which the timer
# links the model's pins
set directions {}
set bits {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$design]] {
    set name [get_name $pin]
    set bit ""
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [get_property $pin direction]
    dict lappend bits $name $bit
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict get $bits $name] ne "{}"} {
        set indices [lsort -integer -decreasing [dict get $bits $name]]
        set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend declarations "    $direction $range$name;"
    lappend connections "        .$name\($name\)"
}

set wrapper $work/wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "    $design block (\n[join $connections ",\n"]\n    );"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${design}_wrapper
read_sdc $::env(COMPARE_SDC)

# First as a top with the block's own derates would time it, then
# with the derates taken off
set derated [measure]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set underated [measure]

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set channel [open $work/block_$corner.txt]
set block [split [string trim [read $channel]] \n]
close $channel

# Rounded to the picosecond, so that no difference prints as -0.000
proc picoseconds {value} {
    return [expr {round($value * 1000) / 1000.0}]
}

set channel [open $work/compare_$corner.txt w]
puts $channel "Timing model against the routed block at $corner, in ns"
puts $channel ""
puts $channel [format "%-12s %-9s %-8s %8s %8s %8s %10s %8s" \
    port clock arc block model diff "no derate" diff]
foreach block_row $block derated_row $derated underated_row $underated {
    lassign $block_row port clock arc block_value
    lassign $derated_row model_port model_clock model_arc derated_value
    set underated_value [lindex $underated_row 3]
    if {"$port $arc" ne "$model_port $model_arc"} {
        error "figures out of step: $port $arc against $model_port $model_arc"
    }
    puts $channel [format "%-12s %-9s %-8s %8.3f %8.3f %+8.3f %10.3f %+8.3f" \
        $port $clock $arc $block_value \
        $derated_value [picoseconds [expr {$derated_value - $block_value}]] \
        $underated_value [picoseconds [expr {$underated_value - $block_value}]]]
}
close $channel

set channel [open $work/compare_$corner.txt]
puts -nonewline [read $channel]
close $channel
