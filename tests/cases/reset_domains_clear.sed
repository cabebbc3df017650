# ------------------------------------------------------------------
# reset_domains_clear.sed: second read stage cleared by core reset
# ------------------------------------------------------------------

# The second read stage's valid flop gets its clear back, on the core
# reset synchronizer's second stage, so the clear reaches the FIFO's
# write pointer between clk_core edges.
/^ *sky130_fd_sc_hd__dfxtp_1 \\u_output\.stage2_valid\$_[A-Z0-9_]*_ *($/{
s/dfxtp_1/dfrtp_1/
a\    .RESET_B(\\u_core_reset.second_stage ),
}
