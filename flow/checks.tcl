# ------------------------------------------------------------------
# checks.tcl: stops the flow on a broken placed design
# ------------------------------------------------------------------

set failures {}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Judged in functional mode, as signed off
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Every endpoint timed, every register clocked, no combinational loop
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "timing setup has unconstrained endpoints, unclocked registers or loops"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend macros $inst

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
    set box_a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set box_b [[lindex $macros $second] getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
            [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

if {[llength $macros] != 7} {
    lappend failures "[llength $macros] macros placed, 7 expected"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are not connected"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

foreach failure $failures {
    puts "checks: FAIL $failure"
}
if {[llength $failures]} {
    error "checks: [llength $failures] failures"
}
puts "checks: pass, [llength $macros] macros, no open supply, every endpoint constrained"
