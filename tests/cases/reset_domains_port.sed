# ------------------------------------------------------------------
# reset_domains_port.sed: west port valid flag on the clk_cfg reset
# ------------------------------------------------------------------

# The frequency word's valid flag takes its clear from the clk_cfg
# reset synchronizer in place of the rst_core_n port, so the tracking
# unit's flops, cleared by the core reset, reach a flop that no longer
# holds through a core reset.
/^ *sky130_fd_sc_hd__dfrtp_[0-9] \\u_west_if\.frq_valid\$_[A-Z0-9_]*_ *($/,/^ *);/{
s/\.RESET_B(rst_core_n)/.RESET_B(\\u_cfg_reset.second_stage )/
}
