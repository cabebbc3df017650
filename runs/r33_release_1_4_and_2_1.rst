==========================================
r33: layouts and sign-off of 1.4 and 2.1
==========================================

Both levels were laid out anew from the RTL of run r32 in the working
checkout on 2026-12-23 and judged by the sign-off command with
``--record``, one level after the other (15 cores, 47 GB): the
derivative at commit ab05bfe (10:35 to 11:20), release 1.x at commit
467cd9f (12:34 to 13:10), whose only later change is the release's
clock tree stage. The flow's figures are its own timing after the ECO
stage; the sign-off figures are the sign-off command's.

1. Layouts, form by form
========================

Each build of release 1.x took about 5 minutes at 4 or 5 threads, the
derivative's 6 to 10 at 4 to 8.

============================================= ============ =========== ===================================
form                                          release 1.x  derivative  what it showed
============================================= ============ =========== ===================================
rounding and reset assertion (8375026)        +0.230 ns,   +0.171 ns   release 47.27% with spares, over
                                              46.59% base              the bound (growth at global route)
boundary flops reset on the edge (cc3d60d)    +0.415 ns,   -0.410 ns   derivative: rst_core_n's arc into
                                              46.01% base              the reset tree kept open (a222oi)
reset bypass a kit mux, kit via resistance    +0.392 ns,   +0.240 ns   release: port skew 0.508 ns at
and slew repair (d2bc8e4, e011b34)            45.83% base              ss in sign-off (limit 0.5)
chain ends near the mean (467cd9f)            as above     unchanged   six ends moved, worst 0.346 ns
                                                                       off the mean in the flow
============================================= ============ =========== ===================================

The flow's area moves by a few tenths of a point between builds of
nearly the same RTL (global-route repair ended at +6.6% and +5.9% of
the scan area in two of them), and the spares take about 0.65 points.

2. Sign-off
===========

Release 1.x, ``make signoff-spares THREADS=8 SPARES_SIGNOFF_FLAGS=--record``:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 1023 s
   PASS  mutants      2 of 2 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1826 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fleurance_msd_spares: 30 passed; not applicable: rebuilt, levels, faults, record

Setup func +0.453 / +1.922 / +2.514 ns, hold +0.575 / +0.218 / +0.116
ns (ss / tt / ff); shift and capture setup +5.954 / +12.392 / +14.954
ns, hold +0.454 / +0.218 / +0.116 ns; clock-pin slew 118.9 ps at tt;
coverage 99.01% / 98.34%; mutants 27 of 30 and 19 of 20; 55,377
synthesized and 83,157 placed cells; 122.4 mW on the workload (est.);
IR drop 0.038% (est.); DRC 0 violations; LVS 11 of 11. The own checks
passed, the spare check with utilization 46.29%.

Derivative, ``make signoff-x8 THREADS=8 X8_SIGNOFF_FLAGS=--record``:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 1156 s
         fail final/test=workload,seed=1: fails from seed1: BENCH FAIL 6056 ns:
         frequency word 129232 on channel 0 outside any session
   OPEN  mutants      1 of 2 items passed, 1719 s
   SIGNOFF FAIL fleurance_msd_x8 (not signed off): 27 passed; failed: gatesim;
   open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every run fails on the final netlist from seed 1 alone; the synthesized
netlist passes from every start and the final netlist from seeds 2, 3
and all ones. The cause was not found and the item stands in
``signoff/pending``. Setup func +0.414 / +1.979 / +2.541 ns, hold +0.625
/ +0.254 / +0.125 ns; coverage 99.32% / 98.83%; 177.0 mW (est.);
utilization 46.73%. The own checks passed (clock report, scan shift
through 8 chains of 10,811 flops, four-state reset, FIFO reset unit
test, placement, utilization).

3. Not done
===========

The hand-off views and the spare plan's model comparison
(``make spares-compare``) were not run on these layouts, and no clone of
the release commit was signed off.
