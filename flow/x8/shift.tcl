# ------------------------------------------------------------------
# shift.tcl: both test modes timed beside the functional one
# ------------------------------------------------------------------

# Every root runs on scan_clk in shift and in capture, so the paths
# between the roots and to the ports are timed there. The scenes come
# ahead of the constraints, which place the port budgets at the mean
# arrival of each scene.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
read_sdc $::env(SHIFT_SDC)
lappend slow_scenes shift_slow
lappend fast_scenes shift_fast

# Capture joins from the first tree on, so that every repair of the
# flow closes its hold at both corners with the other two modes
set_mode capture
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIBS)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIBS)
read_sdc $::env(CAPTURE_SDC)
lappend slow_scenes capture_slow
lappend fast_scenes capture_fast
set capture_scenes {capture_slow capture_fast}

set_mode func
