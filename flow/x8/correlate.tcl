# ------------------------------------------------------------------
# correlate.tcl: one database timed with a chosen set of parasitics
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(CORRELATE_DB)

set_mode func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/shift.tcl

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# db: extraction with the layer values that the database holds
# rc: extraction after the level's layer values are set again
# spef: files extracted elsewhere, one for each corner
set source $::env(CORRELATE_PARASITICS)
set out    $::env(CORRELATE_OUT)
file mkdir $out

if {$source eq "spef"} {
    set slow_spef $::env(CORRELATE_SPEF_SLOW)
    set fast_spef $::env(CORRELATE_SPEF_FAST)
} else {
    if {$source eq "rc"} {
        source $::env(FLOW_DIR)/rc.tcl
    }
    foreach corner {slow fast} rules [list $::env(RULES_SLOW) $::env(RULES_FAST)] {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $out/$corner.spef
    }
    set slow_spef $out/slow.spef
    set fast_spef $out/fast.spef
}
foreach scene $slow_scenes {
    read_spef -corner $scene $slow_spef
}
foreach scene $fast_scenes {
    read_spef -corner $scene $fast_spef
}

# ------------------------------------------------------------------
# Worst slack of each scene
# ------------------------------------------------------------------

set table [open $out/correlation.txt w]
puts $table "parasitics $source"
puts $table ""
puts $table [format "%-14s %9s %9s %7s %7s" scene setup hold failing failing]
foreach scene [concat $slow_scenes $fast_scenes] {
    set setup [sta::worst_slack -max -corner $scene]
    set hold  [sta::worst_slack -min -corner $scene]
    set setup_ends [llength [find_timing_paths -path_delay max -corner $scene -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    set hold_ends  [llength [find_timing_paths -path_delay min -corner $scene -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    puts $table [format "%-14s %9.3f %9.3f %7d %7d" $scene $setup $hold $setup_ends $hold_ends]
}

# ------------------------------------------------------------------
# Clock slews
# ------------------------------------------------------------------

# Every input pin on a clock net, at the slow corner of each mode,
# worst of rise and fall
set block [ord::get_db_block]
set slews {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        with_output_to_variable line {report_slews -scenes $slow_scenes -digits 4 [get_pins $name]}
        set worst 0.0
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $line] {
            set worst [expr {max($worst, $value)}]
        }
        lappend slews [list $name $worst [$net getName]]
    }
}
set slews [lsort -real -decreasing -index 1 $slews]
puts $table ""
puts $table "ten worst clock slews at the slow corner (ns), [llength $slews] clock pins"
foreach entry [lrange $slews 0 9] {
    lassign $entry pin slew net
    puts $table [format "  %-44s %7.3f  %s" $pin $slew $net]
}
close $table

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap} -digits 3 > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $out/hold_fast.rpt
puts "correlate: [file normalize $out/correlation.txt]"
