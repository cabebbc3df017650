=====================================
r10: regional clock trees by design
=====================================

The first full pass (run r05) built every clk_core tree with the tree
builder and missed insertion delay in every region at ss_100C_1v60 (4.91
to 5.03 ns against 3.5 and 1.8 ns). This run replaced the builder with the
flow's own structure (``flow/tree.tcl``, called from ``flow/cts.tcl``) on
the fixed outline, and tried it in ten steps. Each step was judged after
the tree stage on the placed database with wires estimated from
placement, at the slow corner with 5% OCV off, from the stage's summary
(latest arrival at a register clock pin in each region). The trees were
made with commit 2ac3464's RTL and netlist, in a build folder of their
own, and the scripts were committed at 2bf1eeb.

1. Stage costs
==============

At ss_100C_1v60 the library gives a sky130_fd_sc_hd__clkbuf_16 about
0.42 ns at a light load and 0.64 ns at 0.18 pF, with an input slew of
0.63 ns, that is about 0.45 ns plus 1 ns for every picofarad. The
extraction rules give about 0.27 fF/um of wire. The gate
(sky130_fd_sc_hd__sdlclkp_4) costs 0.45 ns at a light load but 1.4 to
1.8 ns when it drives 0.25 to 0.38 pF, and the clk_core mux (mux2_4) 0.52
ns at 0.07 pF. A slow input slew adds about a third of itself to the next
stage. The first attempt's worst path shows where the time went.

.. code-block:: text

   G2, attempt 1, ss_100C_1v60          load pF  slew ns  delay ns  arrival
   clk_core (in)                          0.101    0.441     0.338    0.338
   u_core_mux.u_mux/X (mux2_4)            0.019    0.135     0.522    0.860
   clock_trunk/X (clkbuf_16)              0.503    0.755     0.787    1.647
   u_gate2.u_icg/GCLK (sdlclkp_4)         0.375    1.673     1.799    3.446
   clock_gate2_level3/X (clkbuf_16)       0.239    0.383     1.068    4.514
   clock_gate2_level2/X (clkbuf_16)       0.371    0.564     0.775    5.289
   clock_gate2_leaf/X (clkbuf_16)         0.105    0.187     0.567    5.857

The gate drove long wires to buffers at the centres of its region's
quarters, and every level below it drove a wide spread. The mux had been
moved 300 um from its pin by the legalizer, which the interface box had
filled.

2. Attempts
===========

The attempts and their latest arrivals are listed in the following table
(ns, ss_100C_1v60, placement estimate).

=== ================================================================ ===== ===== ===== ===== ===== ==========
#   structure                                                         IF    G1    G2    G3    G4    worst skew
=== ================================================================ ===== ===== ===== ===== ===== ==========
1   bisection into leaves of 24, three levels of buffers at the       2.69  4.21  5.58  5.00  5.74  1.40 (G4)
    centres of their loads, one trunk buffer for all gates
2   branches beside the driver (8 a gate), leaves at their centres    1.85  3.29  3.91  3.86  3.77  0.87 (G4)
3   one trunk buffer a gate, mux2_8, 16 branches a gate, relay        1.77  2.91  3.83  3.83  4.04  0.74 (G2)
    buffers for leaves beyond 450 um
4   roots beside the gate, 8 branches a root, 4 leaves a branch,      1.72  2.89  3.46  3.55  3.89  0.96 (G4)
    gate at the centre of its sinks' box
5   gate at its sinks' centroid, equal parts, leaves of 20, 3 leaves  1.69  2.88  3.50  3.45  3.57  0.77 (G4)
    a branch
6   each SRAM pin on a branch of its own, far leaves grouped on       1.46  2.96  3.23  3.35  3.46  0.53 (G4)
    branches that hang on the gate
7   new chain order, delay cells ahead of the earlier gates to        1.52  3.47  3.74  3.33  4.02  0.52 (G4)
    balance the regions
8   as 7, with register-port and FIFO boxes, a keep-out for the       1.51  3.43  3.73  3.43  3.90  0.68 (G4)
    buffers beside the mux, leaves within 100 um
9   no balancing, far leaves on gate-driven branches without relay    1.56  2.99  3.28  3.50  3.67  0.58 (G4)
    buffers
10  as 9, without the FIFO box                                        1.53  2.90  3.28  3.45  3.33  0.47 (G2)
=== ================================================================ ===== ===== ===== ===== ===== ==========

Attempts 7 and 8 were dropped: one delay cell moved a region's mean by
0.5 ns, more than the gaps it was to close. In attempts 8 and 9 the
FIFO's read side, held at the east edge, drew the tracking and output
region out to twice its span. Attempt 10 is the structure of record (plan
section 8.1). The same tree on the routed block of the same build, with parasitics extracted by the
flow from the kit's maximum and minimum rules, gave the arrivals of the
following table (ns).

====== ===== ======================= ======================= ==========
region sinks latest at ss (min-max)  latest at ff            skew at ss
====== ===== ======================= ======================= ==========
IF     254   1.228 - 1.362           0.516                   0.135
G1     1445  2.447 - 2.660           0.974                   0.213
G2     2414  2.701 - 3.159           1.142                   0.458
G3     2444  3.096 - 3.289           1.179                   0.193
G4     1208  2.779 - 3.033           1.096                   0.255
====== ===== ======================= ======================= ==========

The worst routed path of attempt 10 at the slow corner holds the port
(0.08 ns), the mux2_8 (0.43 to 0.49 ns), the trunk buffer (0.60 to 0.79
ns), the gate (0.65 to 0.77 ns), a root beside it (0.41 ns), a branch
(0.50 to 0.54 ns) and a leaf (0.59 to 0.64 ns), seven stages where the
first pass had eleven to thirteen.

3. Checked by sign-off
======================

A partial sign-off run on this layout (logic, timing and layout groups,
in a build folder of its own) passed slack in both modes at every corner,
crossings, structure, the rtl and equivalence checks, antennas, routing,
the grid and IR drop. It failed three items, which the committed scripts
now cover:

* the clock pin of gate 3 at 0.760 ns of slew against 0.75 ns at
  ss_100C_1v60, at the end of a 1,590 um trunk. Each gate now stands no
  further than 1,400 um east of the mux (``trunk_reach``).
* three ``smp_channel`` ports whose buffers a later repair had folded
  into the logic. The port buffers are now kept from repair.
* port skew in shift: in that mode the scan-mode reset bypass makes every
  reset pin a port path, so the interface region's registers, 1.7 ns
  ahead of the mean, became port registers. The sign-off configuration
  now lists all of the interface region's registers as clocked apart,
  with the plan's reason.

Figures from the layout of record are in run r12.
