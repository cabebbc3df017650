# ------------------------------------------------------------------
# keep.tcl: dont_touch on the spare cells, their tie cells and their
# tie nets, by the name prefix of the spare plan
# ------------------------------------------------------------------

# The attribute is not kept in the saved database or the DEF, so every
# stage that reads a database with spares sources this file and calls
# keep_spares before it places, sizes, buffers or routes anything.
# Returns the number of cells and nets that it marked.
proc keep_spares {prefix} {
    set block [ord::get_db_block]
    set cells 0
    set nets 0
    foreach inst [$block getInsts] {
        if {[string match "${prefix}*" [$inst getName]]} {
            $inst setDoNotTouch 1
            incr cells
        }
    }
    foreach net [$block getNets] {
        if {[string match "${prefix}*" [$net getName]]} {
            $net setDoNotTouch 1
            incr nets
        }
    }
    return [list $cells $nets]
}
