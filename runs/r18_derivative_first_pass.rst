===============================================
r18: the derivative's first full pass
===============================================

The derivative's RTL as committed in eba9970 went through the whole flow
for the first time (``make LEVEL=x8 THREADS=8 gds report`` at commit
42fa2e9, into ``build/x8``): synthesis, floorplan on the trial outline
of run r17, grid, scan, placement, the clock trees with the inverter pair
on G3's trunk, global and detailed routing, extraction, the ECO stage
and the GDS merge, in 30 minutes. A copy of the build folder
(``build/x8_pass1``) was then judged by the sign-off command as a whole
(``signoff run signoff/fleurance_msd_x8.toml -D build=build/x8_pass1
-j 4``), and the project's own checks ran on the same layout
(``make LEVEL=x8 checks check-floorplan check-utilization``).

1. Flow figures
===============

The flow's own report after the ECO stage gives the following figures
(ns, slow and fast corners, extracted parasitics).

================= ========= ========= ========= =========
mode              setup ss  hold ss   setup ff  hold ff
================= ========= ========= ========= =========
func              -0.126    +0.473    +2.493    +0.135
shift             +10.025   +0.578    +16.212   +0.135
capture           +10.025   +0.578    +16.212   +0.135
================= ========= ========= ========= =========

The block holds 134,679 cells without taps, fill and macros (1,198,451
um2), 10,809 scan flops in 8 chains of 1,351 and 1,352, and the router
left no violation and no antenna fault. The three failing endpoints at
ss are output-overflow flags of the register bank, whose paths start at
the soft ring's pointers in G3 and end in the interface region.

2. Sign-off command
===================

The run took 118 minutes and about 28 GB. Its lines, shortened, are:

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, coverage, placement,
         antenna, grid, crossings, rtl, power, macros, ir, parasitics,
         corners, exceptions, constrained, clocks, sdc, lvs, routing, gatesim
   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst clock_pair_restore_3/A
         0.8682 ns (at most 0.75), u_gate2.u_icg/CLK 0.7551 ns (at most 0.75)
         (the same in shift and capture)
   FAIL  slack        71 of 72 items passed
         fail setup/func/ss_100C_1v60: -0.11781 ns (at least 0),
         u_output.write_pointer[32]$_DFFE_PP0P_/Q to
         u_control.u_register_bank.status[16]$_DFF_PP0_/D; 3 of 22458 endpoints miss
   OPEN  mutants      1 of 2 items passed
         all: 25 of 30 caught (2 set aside), control passes
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   ERROR record       0 of 1 items passed
         runs/signoff.csv has no row for fleurance_msd_x8
   SIGNOFF FAIL fleurance_msd_x8 (not signed off): 26 passed; failed: slack,
         electrical, record; open: mutants

The worst slack of each mode and corner, from the sign-off command's own
reports, is given in the following table (ns).

================= ========= ========= ========= ========= ========= =========
mode              setup ss  setup tt  setup ff  hold ss   hold tt   hold ff
================= ========= ========= ========= ========= ========= =========
func              -0.118    +1.673    +2.345    +0.449    +0.189    +0.034
shift             +10.158   +14.480   +16.221   +0.491    +0.189    +0.034
capture           +10.158   +14.480   +16.221   +0.491    +0.189    +0.034
================= ========= ========= ========= ========= ========= =========

One run times all three modes, so the verdict covers func, shift and
capture alike: only functional setup at ss misses, and the slew misses
stand in all three modes because they are on the clock tree. Power on
the workload is 174.7 mW and the static IR drop 0.039% on each rail
(both estimates, since the SRAMs have only typical views). The port
registers of clk_core lie within 0.480 ns of its mean arrival (limit
0.5). The record check has nothing to compare with until the derivative's
figures are recorded, which the next job does once it closes.

The slew misses sit on the clock trunk of G3, whose inverter pair drove
about 2,050 um of wire, and on G2's gate, whose clkbuf_16 trunk drove
1,395 um. The figures of the testbench on the derivative's RTL are lanes
8, 4.00 cycles per symbol, 4.00 cycles of decision feedback and 13
cycles of frequency-correction latency.

3. Own checks
=============

The scan shift simulation passed all 8 chains (10,809 flops), the
four-state reset simulation passed, the placement check passed every
item, and the routed block fills 45.26% of the trial core. The clock
report missed three targets, as the following table shows (ns, ss).

====== ========= ===== =========
region insertion skew  verdict
====== ========= ===== =========
IF     1.427     0.146 pass
G1     3.061     0.425 pass
G2     3.982     0.532 fail (insertion)
G3     3.786     0.712 fail (insertion, skew)
G4     3.499     0.439 pass
====== ========= ===== =========

The enables closed at both corners (setup at least 7.2 ns, hold at least
0.47 ns) and 96.6% of the flops are gated. The cause of the clock misses
and the tree that meets the targets are given in run r19.

4. Outline
==========

The routed block holds 1,198,491 um2 of cells, 71,644 um2 of taps and
1,347,549 um2 of SRAMs, 2,617,683 um2 in all. At 46% and 1.5:1, wide, in
whole sites and rows, this gives a core of 2,921.46 x 1,947.52 um
(46.01%) and, with the 10 um margin, a die of 2,941.70 x 1,969.28 um
(5.793 mm2, aspect 1.494). The derivative's settings fix this outline
from the RTL freeze on (specification, section 15.13).

5. What was not done
====================

No ECO was run on this layout. The pending list holds its misses as the
next job's items, and run r19 repeats the pass on the fixed outline with
the new tree.
