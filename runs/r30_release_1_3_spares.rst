==================================================
r30: release 1.3's spares on release 1.2's database
==================================================

The spare stage of release 1.3 (``make spares``, ``eco/spares``) was
built and judged on 2026-12-22 in the working checkout, on release 1.2's
final database as built by run r29's inputs in the same folder (release
1.2's DEF unchanged). The stage's final form is that of commit 39fa938
with the plan of eco/spares/plan.toml, and it is the layout below (DEF
sha256 2c25f44c...). The flow's figures come from its timing with the
extracted parasitics of each state (ss and ff, 5% OCV, the
specification's uncertainty); the sign-off figures come from the sign-off
command. Times are wall-clock on 15 cores.

1. Plan and budget
==================

The spare plan (specification, section 17) was written before the stage:
the detour table from the slow Liberty (``make spare-budget``), the
kinds of a group, the grid, the ties and the hand-off tolerance of 10 ps.
The table showed that the estimate of a 0.5 ns budget, stage and wires,
at a 100 um pitch does not hold against the kit's slow Liberty: a
spare's own stage is 0.14 to 0.76 ns, and the detour stays within 0.5 ns
for every kind only up to 25 um. The pitch of 100 um is set by the
utilization bound instead, with every other row shifted by half a pitch
(75 um worst distance), and the specification states which paths a spare
fix can serve from the slack of release 1.2's routed block
(``build/spares/eco/slack_bins.rpt``): 29 func endpoints under 0.5 ns at
ss, all in the interface region, 101 from 0.5 to 1.0, 533 from 1.0 to
1.5, and 22,610 of 23,273 at 1.5 ns or more.

2. The stage, form by form
==========================

Each form ran in under a minute at 7 or 8 threads (40 s for the stage,
2 s for its nets), so every form was judged on the whole block with the
spare check (``make spare-check``) and, from the fifth on, the model
comparison.

1. The groups' cells started on their points and the legalizer took them
   to free sites: each group's cells' mean place came up to 40.6 um from
   its point, and a cell up to 104 um.
2. Each group's cells went, largest first, into the free sites nearest
   to the point, in a window that grows where it holds no free run wide
   enough: 25.9 um and 98.5 um, the median group 2 um off its point.
3. A trial that moved each group's anchor within 12 um to where the
   free area round it was three times the group's gave 44.4 um, and was
   dropped.
4. 169 groups on the grid (159) and beside the ports (10) left 173 to
   287 logic cells without one kind or another within 100 um, at the
   band's edges, in the dense corner under the soft-decision memory and
   where the east port's buffers run to the pins. The stage then adds
   edge groups where the cover fails. With the spare flop in the cover,
   three rounds left 210 cells without a flop within 100 um and took 79
   edge groups (46.99%); the flop needs a free run of 11.5 um, which
   dense logic does not have, so the plan leaves it out of the cover and
   reports its distance. One round then covered every cell with 54 edge
   groups (222 in all, 46.92%).
5. The spare check's keep-out item, added then, found 24 spare and tie
   cells in SRAM keep-outs or in the east end (group g159, whose point lay
   east of the northern row's keep-out, and cells of two edge groups
   legalized into a keep-out); the stage now refuses such points and
   sites.
6. The own checks and the sign-off command's frozen check passed on that
   layout (frozen 7 of 7, the except entry matching the 222 spare
   flops), but the router had moved 1,326 other nets, 44 of them clock
   nets, and the hand-off models missed the plan's 10 ps on ten arcs, up
   to 35.9 ps (``scan_out[2]`` clock-to-output at ss, whose buffer chain
   was rerouted; 32.7 ps on the minimum period of clk_cfg, 29.6 ps on
   the setup of ``cfg_req``). A trial that kept the spares clear of the
   met1 wiring of every net moved only 67 nets, 1 of them a clock net,
   but found no free sites near most points: 561 groups, 393 of them
   edge groups, and groups up to 524 um off their points. It was
   dropped.
7. The spares now keep clear of the met1 wiring, and the vias to met1,
   of the nets on the worst setup and hold path through each port, on
   the 50 worst setup and hold paths of each path group, and of every
   clock net (2,545 nets, 10,533 spans in 417 rows). The router moved
   1,254 other nets, 1 of the kept ones, and the models came within
   8.2 ps. The stage's own cover test rounds places to 5 um and so left
   3 cells at 100.3 to 100.5 um from a kind, which the spare check found;
   it now holds the cover to 5 um under the reach. This is the final
   form: 230 groups.

3. Release 1.3's layout
=======================

======================================= ======================================
figure                                  run r30
======================================= ======================================
groups                                  230: 121 grid, 37 hold, 10 port
                                        (3 west, 2 east, 5 south), 62 edge
spares / tie cells                      3,777 / 230, 31,112 um2
by region (groups)                      G1 39, G2 59, G3 61, G4 26, IF 24,
                                        clk_cfg 18, clk_fs 3
cover, each combinational kind          96.2 um at worst (reach 100 um);
                                        the flop 135.6 um
groups' mean places from their points   25.9 um at most
start cells moved, resized, removed     none (the stage refuses otherwise;
                                        the legalizer moved no spare)
nets routed                             460 new tie nets; 1,301 others
                                        rerouted with the same pins, 2 of
                                        them clock nets and 1 of the 2,545
                                        kept nets (``make spares-nets``)
router violations / antenna nets        0 / 0
utilization                             46.28% -> 46.94%
======================================= ======================================

Flow timing of the extracted block, release 1.2 (before) and release 1.3
(after), ns:

============== ================ ================
scene, check   release 1.2      release 1.3
============== ================ ================
func ss setup  +0.217           +0.217
func ff hold   +0.116           +0.117
func ss hold   +0.493           +0.493
func ff setup  +2.452           +2.452
shift ss setup +9.470           +9.468
shift ff hold  +0.098           +0.099
capture        as shift         as shift
============== ================ ================

The west interface: the 21 port registers +1.355 ns setup at ss and
+0.282 ns hold at ff in both; the interface region's other endpoints
+0.217 / +0.175 before, +0.217 / +0.176 after. No pin breaks a slew or
capacitance limit.

4. Own checks
=============

``make spares-checks THREADS=4`` passed (45 s): the clock report (each
region's insertion and skew within 2 ps of release 1.2's at ss and ff,
the gated share 92.6%, 7,509 of 8,106 flops, with the 230 spare flops
counted among the flops), the scan shift through 8 chains of 7,876 flops
with the 230 spare flops counted apart, the four-state reset on the 1.2
RTL, the placement check, utilization 46.94%, and the spare check (every
item). ``make spare-check-fails`` refused a DEF with a group's two NAND
gates taken out, a spare input cut from its tie and a spare output put
on a net, naming each; ``make spares-scan-fails`` refused a netlist in
which one spare flop lost the prefix (the chains hold 7,876 flops, the
count 7,877).

5. Hand-off views
=================

``make spares-compare`` wrote release 1.3's views and compared each
corner's model with release 1.2's from the same folder. Every port is
within the plan's 10 ps: 7.4 ps at ss (``cfg_rdata[19]`` clock-to-output),
4.3 ps at tt (``cfg_req`` setup) and 1.8 ps at ff (``frq_word[17]``); no
pin capacitance changed. On the layout of form 6 the same comparison
failed ten arcs, up to 35.9 ps (section 2).

6. Sign-off in the working checkout
===================================

A first sign-off run of ``signoff/fleurance_msd_spares.toml`` with
``--record`` started on the layout of form 6 and was stopped, since the
stage wrote forms 7 under it; its results are not used, and the figures
that it would have recorded were discarded. The run below is the
configuration's first whole run on the final layout:
``signoff run signoff/fleurance_msd_spares.toml -j 8 --record`` (21:47 to
22:21, 34 minutes; machine memory up to 22.4 GB, sampled every 30 s,
beside the own checks). Its last lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 381 s
         note: clock_tree: frozen.except allows 230 changes
   PASS  drc          3 of 3 items passed, 1997 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fleurance_msd_spares: 30 passed; not applicable: rebuilt,
   levels, faults, record

Every check passed, the lock check among them. The one ``except`` entry
matched the 230 spare flops, which the clock-tree item counts, and
nothing else; ``equiv`` proved the netlist against release 1.2's
resynthesized netlist (6 of 6) with the spare flops as registers without
a partner, and ``structure`` and ``lvs`` passed with the open outputs.
The figures beside release 1.2's (the working checkout's third sign-off
run of release 1.2's layout, run r28, whose figures run r29 equalled):

============================== ========================= =========================
figure                         release 1.2               release 1.3
============================== ========================= =========================
setup func ss / tt / ff        +0.503 / +1.943 / +2.518  +0.503 / +1.944 / +2.518
hold func ss / tt / ff         +0.477 / +0.199 / +0.100  +0.477 / +0.200 / +0.100
setup shift, capture ss/tt/ff  +9.906 / +14.289 / +16.095 +9.906 / +14.289 / +16.094
hold shift, capture ss/tt/ff   +0.406 / +0.161 / +0.092  +0.405 / +0.160 / +0.092
frozen                         23 added, 0 removed,      4,007 added (3,777 spares,
                               resized, moved; 73 nets   230 ties), 0 removed,
                               rerouted                  resized, moved; 1,737 nets
                                                         rerouted
clock-pin slew, tt             116.7 ps                  116.7 ps
clock arrival clk_core ss      2.951 ns                  2.951 ns
power on the workload (est.)   124.65 mW, leakage        124.69 mW, leakage
                               0.0676 mW                 0.0676 mW
static IR drop (est.)          0.038% (0.68 mV)          0.038% (0.68 mV)
placed cells / cell area       82,907 / 794,762 um2      86,914 / 825,875 um2
utilization                    46.28%                    46.94%
wire length / vias             3.222 m / 645,622         3.248 m / 659,906
bench / gatesim / coverage     9 of 9 / 18 of 18 /       the same
                               99.00% / 97.38%
mutants, all / control         27 of 30 / 19 of 20       the same
============================== ========================= =========================

The sign-off command's ``nets_rerouted`` (1,737) counts the 460 new tie
nets with the nets that the router moved; ``make spares-nets`` counts
1,301 moved with the same pins and 460 added (it reads release 1.2's
DEF and release 1.3's, while the sign-off command compares the frozen
start's nets its own way). The 20 figures went to ``runs/signoff.csv``
as ``fleurance_msd_spares``; a second run compares them (run r31).
