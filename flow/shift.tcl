# ------------------------------------------------------------------
# shift.tcl: shift mode timed beside the functional one
# ------------------------------------------------------------------

# Every root runs on scan_clk in shift, so paths between the roots
# and to the ports are timed there and nowhere else. The scenes come
# ahead of the constraints, which place the port budgets at the mean
# arrival of each scene.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
read_sdc $::env(SHIFT_SDC)
lappend slow_scenes shift_slow
lappend fast_scenes shift_fast
set_mode func
