# ------------------------------------------------------------------
# scan.tcl: flops swapped to scan flops
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/pdn/$::env(DESIGN).odb

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# Each flop is rebuilt on its twin with the same pins, SCE on scan_en
# and SCD on its own Q. The chains are stitched by location after the
# first global placement, which moves SCD to the previous flop.
set swapped 0
set kinds   {}
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$scan findITerm $pin]
        if {$target eq "NULL"} {
            error "scan: [$twin getName] has no pin $pin of [$inst getName]"
        }
        $target connect $net
        if {$pin eq "Q"} {
            [$scan findITerm SCD] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_en

    dict incr kinds "[[$inst getMaster] getName] -> [$twin getName]"
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

dict for {kind count} $kinds {
    puts [format "scan: %6d  %s" $count $kind]
}
puts "scan: $swapped flops swapped"

connect_supplies

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
