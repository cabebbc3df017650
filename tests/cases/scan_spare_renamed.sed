# scan_spare_renamed.sed: the first spare flop of the netlist loses the
# spare prefix, so that it stands as a functional scan flop outside
# every chain; the scan shift check must then fail on the count
0,/sky130_fd_sc_hd__sdfrtp_1 spare_/s/sky130_fd_sc_hd__sdfrtp_1 spare_\([^ ]*\)/sky130_fd_sc_hd__sdfrtp_1 u_unchained_\1/
