# ------------------------------------------------------------------
# clock_flop_ungated.tcl: one G4 flop moved onto the ungated clock
# ------------------------------------------------------------------

# A tracking flop is taken off its gated leaf and tied to the clk_core
# root behind the mux, where a stray edit or a bad tree would leave it.
# The clock report must name it as clocked in IF.

read_db $::env(CASE_IN)

set block [ord::get_db_block]
set root  [[$block findITerm u_core_mux.u_mux/X] getNet]

set moved ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_tracking.* $name]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    $clock disconnect
    $clock connect $root
    set moved $name
    break
}
if {$moved eq ""} {
    error "clock_flop_ungated: no tracking flop found"
}
puts "clock_flop_ungated: $moved moved onto [$root getName]"

write_db $::env(CASE_OUT)
