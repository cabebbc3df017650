# ------------------------------------------------------------------
# figures.tcl: which paths a spare fix can serve
# ------------------------------------------------------------------

# Endpoints of func at the slow corner by their setup slack, in each
# clock region of the endpoint's cell: a metal-only change that puts a
# spare into a path adds the spare's own stage and its detour
# (specification, section 17), so only a path with that much slack can
# take it. Written before the spares go in.
proc spare_slack_bins {file regions} {
    global slow_scenes
    set bounds {0.5 1.0 1.5 2.0 3.0}
    set scene [lindex $slow_scenes 0]
    set counts {}
    set totals {}
    foreach path [find_timing_paths -path_delay max -corner $scene -slack_max 1e9 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set end   [get_property $path endpoint]
        set name  [get_full_name $end]
        set slash [string last / $name]
        set owner [expr {$slash < 0 ? "port" : [string range $name 0 [expr {$slash - 1}]]}]
        set region [expr {$owner eq "port" ? "port" : \
            ([dict exists $regions $owner] ? [dict get $regions $owner] : "other")}]
        set bin [llength $bounds]
        for {set index 0} {$index < [llength $bounds]} {incr index} {
            if {$slack < [lindex $bounds $index]} {
                set bin $index
                break
            }
        }
        dict incr counts "$region $bin"
        dict incr totals $region
    }
    set channel [open $file w]
    puts $channel "func setup endpoints at $scene by slack (ns), by the clock region of the endpoint's cell"
    set header [format "%-8s %8s" region endpoints]
    set low "<"
    foreach bound $bounds {
        append header [format " %9s" "$low$bound"]
        set low "$bound-"
    }
    append header [format " %9s" ">=[lindex $bounds end]"]
    puts $channel $header
    set all_counts {}
    foreach region [lsort [dict keys $totals]] {
        set line [format "%-8s %8d" $region [dict get $totals $region]]
        for {set bin 0} {$bin <= [llength $bounds]} {incr bin} {
            set count [expr {[dict exists $counts "$region $bin"] ? [dict get $counts "$region $bin"] : 0}]
            dict incr all_counts $bin $count
            append line [format " %9d" $count]
        }
        puts $channel $line
    }
    set total 0
    foreach value [dict values $totals] { incr total $value }
    set line [format "%-8s %8d" all $total]
    for {set bin 0} {$bin <= [llength $bounds]} {incr bin} {
        append line [format " %9d" [expr {[dict exists $all_counts $bin] ? [dict get $all_counts $bin] : 0}]]
    }
    puts $channel $line
    close $channel
}
