# ------------------------------------------------------------------
# capture_mode.tcl: capture mode timed beside the other two
# ------------------------------------------------------------------

# Capture holds scan_mode at 1 and scan_en at 0: every root runs on
# scan_clk and every scan flop takes D, so the paths between the roots
# and from the reset ports are single-clock paths. Sourced after the
# functional constraints and shift.tcl, as the released block's own
# stages read them.
set_mode capture
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIBS)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIBS)
read_sdc $::env(CAPTURE_SDC)
lappend slow_scenes capture_slow
lappend fast_scenes capture_fast
set capture_scenes {capture_slow capture_fast}
set_mode func
