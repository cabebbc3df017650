# ------------------------------------------------------------------
# clocks.tcl: clock regions and sink arrivals
# ------------------------------------------------------------------

# Sinks are found from each clock port through muxes, buffers and
# gates. A region is named after the gate that leads to it, IF for
# the ungated part of clk_core.
proc region_sinks {} {
    global scan_roots
    set block [ord::get_db_block]
    set regions {}
    foreach port $scan_roots {
        set nets [list [[$block findBTerm $port] getNet] [expr {$port eq [lindex $scan_roots 0] ? "IF" : $port}]]
        while {[llength $nets]} {
            set nets [lassign $nets net region]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__s?dlclkp_} $master]} {
                    regexp {u_gate(\d+)} [$inst getName] -> number
                    lappend nets [[$inst findITerm GCLK] getNet] "G$number"
                } elseif {[regexp {__(clk)?(buf|inv|mux2|dlygate|clkdlybuf)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet] $region
                        }
                    }
                } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
                    dict lappend regions $region "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    return $regions
}

# Rising-edge arrival at a clock pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable line {report_arrival -scene $corner -digits 4 [get_pins $pin]}
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Mean arrival over a list of clock pins in one scene
proc mean_arrival {pins scene} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
