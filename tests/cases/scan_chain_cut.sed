# ------------------------------------------------------------------
# scan_chain_cut.sed: first SCD of chain 3 left open
# ------------------------------------------------------------------

# Chain 3 loses its scan input after the port buffer, where repair may
# have put another buffer ahead of the first flop, so the chain shifts
# only unknown values from there on.
s/\.SCD(scan_in_buffered_3)/.SCD()/
s/\.A(scan_in_buffered_3)/.A()/
