# ------------------------------------------------------------------
# corners.tcl: slow and fast libraries for the later stages
# ------------------------------------------------------------------

# The SRAMs have a typical view only, which serves both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

set slow_scenes {slow}
set fast_scenes {fast}
