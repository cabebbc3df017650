==================================================
r28: release 1.2's ECO on release 1.1's database
==================================================

The ECO stage of release 1.2 (``make west``, ``eco/west/west.tcl``) was
built and judged on 2026-12-22 in the working checkout, on release 1.1's
routed database built in the same folder. The stage's final form is that
of commit 2b74bf9 with the patch script of 2f7020a; the layout below was
built from commit 414d0b5. The flow's own figures come from its timing
with the extracted parasitics of each state (ss and ff, 5% OCV, the
specification's uncertainty); the sign-off figures come from the sign-off
command. Times are wall-clock on 15 cores.

1. Start
========

``make gds report capture-gds capture-before THREADS=7`` built release
1.0 and the capture ECO from synthesis in 3 minutes 44 seconds. Release
1.1's routed DEF (``build/capture/eco/fleurance_msd.def``) has the
sha256 9e4f3e73..., the same as release 1.1's from run r27; a second
build at 8 threads gave the same DEF byte for byte. That second build
was needed because the first form of ``make west-checks`` passed the 1.2
RTL to a recursive make as ``RTL``, which is also release 1.1's synthesis
input, and so rebuilt release 1.0 from the 1.2 RTL; the check now runs the
reset simulation by a rule of its own, and no file of release 1.1's build
takes the 1.2 RTL. The 1.2 RTL was
synthesized with release 1.1's script, libraries, constraints, LANES = 4
and seed in 11 seconds: 55,075 cells, 7,876 registers, as release 1.1's.
Synthesis names the 21 registers ``$_DFFE_PP0P_`` where release 1.1's
netlist and database have ``$_DFF_PP0_``; they pair by the name without
that suffix, and keep the database's names.

2. Patch
========

``scripts/eco_cones.py`` took the D-pin cone of each of the 21
registers from the 1.2 netlist. Each is one sky130_fd_sc_hd__a22o_1 (the
register's own value when the select is low, the tracking unit's word
when it is high). The select's complement comes from an inverter
(sky130_fd_sc_hd__inv_4) whose input is the net that feeds
``frq_valid``'s register; the script recognizes it by its output, the D
net of that unchanged register, and builds it from the database's net
instead of copying the tracking unit's logic. The tracking unit's word
is taken from the net at each register's D pin in the database, which
keeps layout's buffers on it. ``make eco-cones-fails`` asks for the cone
of ``frq_valid``'s register, whose inverter also feeds the other 21
cones, and the script refuses it (``_060546_ (sky130_fd_sc_hd__inv_4)
in the cones also feeds _060547_/B1 outside them``).

The stage put 22 cells and a buffer of its own in:

============================ ======= ==========================================
cell                         count   where it starts, before legalization
============================ ======= ==========================================
sky130_fd_sc_hd__a22o_1      21      on the register that it drives
sky130_fd_sc_hd__inv_4       1       at the mean of the 21 gates (202, 696 um)
sky130_fd_sc_hd__buf_4       1       at the mean of its 22 loads and the
                                     select's driver (217, 705 um)
============================ ======= ==========================================

Every start cell (126,413 with the fill) was locked in place and kept
from sizing, every start net (85,511) kept from buffering, and 225,159
fill and decap cells made way and were placed again around the new
cells. Repair on the new cells found nothing to do at a setup margin of
0.5 ns and a hold margin of 0.05 ns. The router took 66 nets again
(21 D nets, 21 output port nets, the select's net and the 23 new nets) in
the stage's 46 seconds (4 threads), with no violation and no antenna
break.

``scripts/def_nets.py`` compares the DEF with release 1.1's:

=========================================== =====
nets                                        count
=========================================== =====
the same, pins and wiring                   85,455
added                                       23
with other pins                             43
rerouted with the same pins                 11
of them clock nets                          1 (``clock_interface_leaf_214716``)
special nets changed                        0
=========================================== =====

The other ten nets that the router moved are signal nets next to the
changed ones (net63, net76, net78, net2143, net2145, net9286, net10042,
net11719, net11976, net20580). The picture of the area before and after
is ``doc/release_1_2/west_area_1.1.svg`` and
``doc/release_1_2/west_area_1.2.svg`` (``make west-picture``).

3. Timing before and after
==========================

The stage writes the figures of release 1.1's database before the change
(``before.rpt``) and of its own after routing and extraction
(``after.rpt``). The 21 registers' paths launch from the tracking
unit's output registers in G4 before the change; after it, the worst
start is the register bank's channel clear (interface region), whose path
into ``frq_valid``'s register now also reaches the 21 gates.

====================================================== ========== ==========
figure (flow's timing, ns)                             release    release
                                                       1.1        1.2
====================================================== ========== ==========
21 port registers, setup at ss, worst                  +5.560     +1.328
21 port registers, hold at ff, worst                   +0.999     +1.065
21 port registers, setup at ss in shift and capture    +34.449    +30.217
``frq_valid``'s register, setup at ss / hold at ff     +3.421 /   +3.339 /
                                                       +0.931     +0.952
interface region's other endpoints, setup at ss        +0.216     +0.218
interface region's other endpoints, hold at ff, func,  +0.175     +0.175
shift and capture
block, setup at ss: func / shift and capture           +0.216 /   +0.218 /
                                                       +9.470     +9.469
block, hold at ff: func / shift and capture            +0.117 /   +0.116 /
                                                       +0.098     +0.099
====================================================== ========== ==========

The west outputs' setup at ss reads +1.454 ns on release 1.1 in the same
timing (its worst ``frq_*`` port).

4. Trials on the way
====================

Each trial was built in a folder of its own and judged at its routed
state with the same figures.

1. The select's complement read the register's Q net, as the netlist
   names it, and the new cells started at the mean of the cells they
   connect. The inverter was created before the gates that it drives
   and started at the origin: the 21 registers' setup at ss was +0.135
   ns, with the select buffered over about 700 um. With repair on the
   new cells at a setup margin of 0.5 ns it was +1.236 ns (one buffer
   added), and the first sign-off run (section 7) was made on that
   layout. Its port models moved by up to 93.0 ps at ss, 47.3 at tt and
   28.7 at ff against release 1.1's: each register's output gained the
   gate's pin and about 4 fF of wire, behind which the port's buffers
   follow.
2. With each gate reading the output port's net, which the netlist gives
   the same name and layout had buffered away from the register, the
   models moved by 31.8, 15.8 and 10.0 ps, and the registers' setup was
   +1.244 ns.
3. Placing those gates beside the port net's driver instead of the
   register gave 35.7, 16.5 and 11.3 ps and +1.045 ns; it was not kept.
4. With the cells placed pass by pass (the gates first, then the
   inverter and the buffer beside what they drive), the inverter no
   longer starts at the origin and no repair is needed: +1.328 ns, and
   the models move by up to 43.5, 16.7 and 13.5 ps (section 6). With the
   same placement and the gates reading the registers' Q nets, the models
   moved by 91.2, 48.0 and 30.9 ps.

The fourth is the stage as committed.

5. Own checks
=============

``make west-checks THREADS=2`` on the layout of section 2:

- clock report: pass. Each region beside release 1.1's from the same
  run (``scripts/clock_compare.py``):

  ====== ====== ========== ========== ======= ======= =======
  region corner insertion  insertion  change  skew    skew
                1.1        1.2                1.1     1.2
  ====== ====== ========== ========== ======= ======= =======
  IF     ss     1.346      1.346      +0.000  0.169   0.169
  G1     ss     2.621      2.625      +0.004  0.236   0.240
  G2     ss     3.277      3.278      +0.001  0.424   0.424
  G3     ss     3.333      3.333      +0.000  0.412   0.412
  G4     ss     3.364      3.364      +0.000  0.550   0.550
  IF     ff     0.513      0.513      +0.000  0.071   0.071
  G1     ff     0.962      0.963      +0.001  0.094   0.095
  G2     ff     1.183      1.183      +0.000  0.175   0.175
  G3     ff     1.197      1.197      +0.000  0.168   0.168
  G4     ff     1.208      1.208      +0.000  0.201   0.201
  ====== ====== ========== ========== ======= ======= =======

  The gate enables are as in release 1.1 (setup +7.599 ns, hold +0.436
  ns at worst), and 7,509 of 7,876 flops (95.3%) lie behind the gates.
- scan shift: pass, 8 chains of 984 and 985 flops, 7,876 flops.
- four-state reset on the 1.2 RTL: pass, 4,316 samples.
- placement: every component placed; utilization 46.28% of the core
  (the patch adds about 200 um2), aspect 1.500.

6. Hand-off views
=================

``make west-compare THREADS=2`` wrote release 1.2's views from its
database and release 1.1's from the capture ECO's, and compared every
port arc's tables at each corner with ``scripts/compare_models.py``
(``make compare-models-fails`` refuses a model whose ``frq_word[9]``
clock-to-output was moved). Both abstracts and models agree on 163
signal pins on the die edge, with 130 supply shapes on met5.

=========== ========================= ==================================
corner      largest difference,       largest difference, other ports
            ``frq_channel``,
            ``frq_word``
=========== ========================= ==================================
ss          +43.5 ps (frq_channel[1]  1.2 ps (smp_valid hold)
            fall transition); +35.9
            ps on a clock-to-output
            (frq_word[12])
tt          +16.7 ps (frq_word[12])   0.6 ps
ff          -13.5 ps (frq_word[15]    0.3 ps
            fall transition)
=========== ========================= ==================================

All 163 ports are within the tolerance of 50 ps (integration notes,
section 12.3). The 21 patched outputs' pin capacitance in the models,
which is the wire of the port's net, rose from about 0.01 to up to
0.06 pF, since each port net gained a branch to its gate beside the
register.

7. Sign-off runs
================

The first run, ``signoff run signoff/fleurance_msd_west.toml -j 8`` on
the layout of trial 1 (15:52 to 16:35, 43 minutes), passed every check
but ``record``, which had no row for the new configuration: ``SIGNOFF
FAIL fleurance_msd_west (not signed off): 30 passed; failed: record;
not applicable: rebuilt, levels, faults``. The bench passed all 15 runs
of the locked testbench on the 1.2 RTL, the ``registers`` run included,
and frozen, equiv, rtl, coverage, mutants, gatesim, slack, DRC and LVS
passed.

The capture ECO's frozen check ('tool:' row) was run again alone
(``--only frozen``) on release 1.1's layout: it still stops with
"frozen.start is the final layout itself", so the row stays.

The stage's DEF was built twice at 4 threads, in two folders, and was the
same byte for byte. Not checked here: the stage at other thread counts,
and the views' use in a top.
