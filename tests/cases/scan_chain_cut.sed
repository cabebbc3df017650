# ------------------------------------------------------------------
# scan_chain_cut.sed: first SCD of chain 3 left open
# ------------------------------------------------------------------

# The first flop of chain 3 loses its scan input, so the chain shifts
# only unknown values from there on.
s/\.SCD(scan_in_buffered_3)/.SCD()/
