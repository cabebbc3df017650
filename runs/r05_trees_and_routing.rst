=====================================
r05: clock trees, routing and GDS
=====================================

The layout was taken from placement through the clock trees, repair in
both modes at both corners, global and detailed routing and the GDS merge
(commit 2287171, 4 threads, seed 1, 7 minutes 41 seconds in all). The
figures after routing, with parasitics extracted by the flow from the
kit's maximum and minimum rules, are shown in the following table.

============================== ======================================
item                           value
============================== ======================================
cells (no taps, fill, macros)  73,724, 781,468 um2
setup WNS ss / ff (func)       +0.427 ns / +2.580 ns
hold WNS ss / ff (func)        +0.463 ns / +0.105 ns
hold WNS ss / ff (shift)       +0.430 ns / +0.080 ns
slew, capacitance, fanout      no violation
global route                   no edge without free tracks, 109% at the
                               tightest edge against adjusted capacity
detailed route                 0 violations, 0 antenna nets
scan chains                    8, of 984 and 985 flops
============================== ======================================

The first whole sign-off run on the routing before this one found 18
markers of rule npc.2, each at a sky130_fd_sc_hd__and2_0 beside a buf_1,
an o21ai_0 or a decap. The tree stage now swaps every and2_0 to and2_1
and bars it from repair. A first shift-mode timing run found hold misses
of up to 5.5 ns between the clk_cfg and clk_fs flops and clk_core flops,
because all three roots run on scan_clk in shift with trees of 1.6 and
5 ns. Delay cells on the scan side of the clk_cfg and clk_fs muxes now
level their shift arrivals with clk_core, and the repair holds both modes.

1. Insertion delay
==================

The clock report on the routed database, with the extracted parasitics,
gives the figures of the following table (ns, without derates).

====== ====== ================ ================ ========== ==========
region sinks  insertion at ss  insertion at ff  skew at ss limit
====== ====== ================ ================ ========== ==========
IF     257    5.025            1.793            0.398      1.8 / 0.6
G1     1447   4.907            1.750            0.185      3.5 / 0.6
G2     2418   4.963            1.785            0.203      3.5 / 0.6
G3     2448   4.929            1.750            0.189      3.5 / 0.6
G4     1208   4.919            1.744            0.105      3.5 / 0.6
====== ====== ================ ================ ========== ==========

Skew, the gate enables (setup at least 5.62 ns, hold at least 0.92 ns at
both corners) and the gated share of flops (7,509 of 7,876, 95.3%) meet
their targets. Insertion misses at the slow corner in every region.

A clock path to a G4 flop shows why. At ss_100C_1v60 each clkbuf_16 stage
costs 0.35 to 0.43 ns, and the path holds the pin buffer and the root mux
(0.62 ns), four trunk stages (1.55 ns), the gate (0.38 ns) and six or
seven stages below it (2.6 ns). The tree builder balances the gated
regions against the ungated one, so the interface region comes out as
late as the rest. The following attempts were made, with the latest
insertion at ss measured after the tree on the placed database with
estimated wires.

============================================================= ===========
attempt                                                       insertion
============================================================= ===========
balanced tree, clusters of 24 within 60 um                    4.8 to 5.0
clusters of 48 and 64 within 120 and 150 um                   4.9 to 5.1
no insertion-delay balancing, other cluster and slew settings 4.6
own trunk with the regional gates on it                       IF 3.0 to 5.0,
                                                              G 5 to 7
slew aim of 0.6 ns at ss, clusters of 64                      4.4 to 4.5
============================================================= ===========

The last attempt breaks the 150 ps limit on clock-pin slew at the typical
corner. The target stays open with the best figure of 4.9 ns within the
limits.
