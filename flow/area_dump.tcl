# ------------------------------------------------------------------
# area_dump.tcl: instances of one stage with masters and nets
# ------------------------------------------------------------------

read_db $::env(DB)

set block [ord::get_db_block]
set size  [expr {double([$block getDbUnitsPerMicron])}]
set dump  [open $::env(OUT) w]

puts $dump "# database $::env(DB)"

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $dump [format "port %s %s %s" [$bterm getName] [string tolower [$bterm getIoType]] \
        [expr {$net eq "NULL" ? "-" : [$net getName]}]]
}

# ------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------

# Signal pins follow the area as PIN<NET for inputs and PIN>NET for
# outputs. Supply pins are left out.
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $size * [$master getHeight] / $size}]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set direction [expr {[$iterm isOutputSignal] ? ">" : "<"}]
        lappend pins "[[$iterm getMTerm] getName]$direction[$net getName]"
    }
    puts $dump [format "cell %s %s %s %s %.4f %s" [$inst getName] [$master getName] [$master getType] \
        [$inst getSourceType] $area [join $pins " "]]
    incr count
}

puts $dump "end $count cells"
close $dump
puts "area_dump: $count cells from $::env(DB)"
