# ------------------------------------------------------------------
# handoff_check.tcl: abstract and timing model of one corner agree
# ------------------------------------------------------------------

set design $::env(DESIGN)
set faults {}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CHECK_LEF)

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "handoff: FAIL, no macro $design in $::env(CHECK_LEF)"
    exit 1
}
set width  [$master getWidth]
set height [$master getHeight]

# A signal pin must touch the die edge, and the supply pins must lie
# on met5 alone
set lef_ports {}
set supplies {}
set supply_shapes 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        lappend faults "$name has no shape"
        continue
    }
    if {$type in {POWER GROUND}} {
        set layers {}
        foreach box $boxes {
            dict incr layers [[$box getTechLayer] getName]
        }
        dict for {layer count} $layers {
            if {$layer ne "met5"} {
                lappend faults "$type pin $name has $count shapes on $layer"
            }
        }
        incr supply_shapes [llength $boxes]
        lappend supplies $name
        continue
    }
    set on_edge 0
    foreach box $boxes {
        if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
            set on_edge 1
        }
    }
    if {!$on_edge} {
        lappend faults "$name lies inside the die"
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
}
foreach supply {VDD VSS} {
    if {$supply ni $supplies} {
        lappend faults "no supply pin $supply"
    }
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

read_liberty $::env(CHECK_LIB)

set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
    lappend faults "$::env(CHECK_LIB) holds [llength $cell] cells named $design"
} else {
    set lib_ports {}
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set lib_ports [get_name $pin] [get_property $pin direction]
    }
    dict for {name direction} $lef_ports {
        if {![dict exists $lib_ports $name]} {
            lappend faults "$name is in the abstract but not in the model"
        } elseif {[dict get $lib_ports $name] ne $direction} {
            lappend faults "$name is $direction in the abstract, [dict get $lib_ports $name] in the model"
        }
    }
    dict for {name direction} $lib_ports {
        if {![dict exists $lef_ports $name]} {
            lappend faults "$name is in the model but not in the abstract"
        }
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

foreach fault $faults {
    puts "handoff: FAIL, $fault"
}
if {[llength $faults]} {
    exit 1
}
puts [format "handoff: %s and %s agree, %d signal pins on the die edge, %d supply shapes on met5" \
    [file tail $::env(CHECK_LEF)] [file tail $::env(CHECK_LIB)] [dict size $lef_ports] $supply_shapes]
