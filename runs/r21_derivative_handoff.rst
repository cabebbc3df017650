======================================
r21: the derivative's hand-off views
======================================

The derivative's views for a top were built by ``make LEVEL=x8 THREADS=4
handoff`` at commit 642de03, from a frozen copy of the layout of run r19
(``HANDOFF_SOURCE=build/x8_r19_snapshot``, written into
``HANDOFF_BUILD=build/x8_handoff_trial``), since the layout in
``build/x8`` is being closed meanwhile. The copy's DEF and GDS carry the
same sums as the inputs of run r19's sign-off command. The build took
2 minutes 13 seconds on 4 threads, ``make LEVEL=x8 handoff-fails`` and
``make LEVEL=x8 compare-views`` followed on the same views, and a
second build into the emptied folder gave the same comparison tables. A
dry run (``make -n``) of the target with its default inputs names no
stage of the layout flow. Release 1.x's ``make -n -B handoff
compare-views handoff-fails`` printed the same commands before and after
the change, and ``make release-check`` passes.

1. Views
========

The views are listed in the following table.

========================== ===============================================
file                       content
========================== ===============================================
fleurance_msd.odb          copy of the final database
fleurance_msd.gds          copy of the merged GDS
fleurance_msd.lef          abstract with 163 signal pins, VDD and VSS as 71
                           and 72 met5 straps, and every layer in use
                           closed over the die
fleurance_msd_CORNER.lib   timing model of the functional mode, for CORNER
                           ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
fleurance_msd_CORNER.spef  parasitics from the kit's maximum, nominal and
                           minimum rules, in the same order
fleurance_msd.v            routed netlist without supply pins
fleurance_msd.pg.v         routed netlist with supply pins
fleurance_msd_MODE.sdc     constraints of func, shift and capture, written
                           in one session with the level's mode scripts
clock/clock_report.txt     clock report on the final database with the ss
                           and ff parasitics
========================== ===============================================

Each model was written in a session that held its own corner's libraries
alone, from the functional constraints without the set_driving_cell
line, after the extraction of the same session. Each model was then read
in a fresh session beside the abstract, and each check printed the same
line:

.. code-block:: text

   handoff: fleurance_msd.lef and fleurance_msd_ss_100C_1v60.lib agree,
   163 signal pins on the die edge, 143 supply shapes on met5

The same check refused a copy of the abstract with cfg_ack moved 5 um
into the die, a copy with the VSS straps on met4, and the typical model
cut short:

.. code-block:: text

   handoff: FAIL, cfg_ack lies inside the die
   handoff: FAIL, GROUND pin VSS has 72 shapes on met4
   [ERROR STA-0164] build/x8_handoff_trial/handoff_work/cases/cut.lib line 5207,
   syntax error: a string has no end
   handoff check refused the moved pin, the met4 supply and the cut model

The clock report passes, and its insertion and skew equal those of run
r19's report on the same database to the picosecond in every region and
at both corners.

2. Models against the block
===========================

``make LEVEL=x8 compare-views`` timed the routed block at each corner
with that corner's parasitics and the models' constraints, and each model
in a wrapper with the same ports, as in run r08. The differences, model
less block, are shown in ns in the following table, with the block's own
figure at ss_100C_1v60 for scale and, in the last column, the difference
at ss for the model timed without derates.

=========== ======== ======= ========= ====== ====== ====== =============
port        clock    arc     block, ss ss     tt     ff     ss, no derate
=========== ======== ======= ========= ====== ====== ====== =============
smp_i[5]    clk_core setup   -0.107    +0.000 +0.000 +0.000 +0.000
smp_i[5]    clk_core hold    0.702     +0.000 +0.000 +0.000 +0.000
fs_ready    clk_fs   setup   6.166     +0.000 +0.000 +0.000 +0.000
fs_ready    clk_fs   hold    -1.178    +0.000 +0.000 +0.000 +0.000
cfg_req     clk_cfg  setup   11.080    +0.000 +0.000 +0.000 +0.000
cfg_req     clk_cfg  hold    -3.803    +0.000 +0.000 +0.000 +0.000
frq_word[9] clk_core out max 4.899     +0.004 +0.002 +0.000 -0.230
frq_word[9] clk_core out min 4.215     -0.001 +0.000 +0.000 +0.221
fs_valid    clk_fs   out max 2.972     +0.000 +0.000 +0.000 -0.142
fs_valid    clk_fs   out min 2.647     -0.001 +0.000 +0.000 +0.139
cfg_ack     clk_cfg  out max 2.020     -0.001 +0.000 +0.000 -0.097
cfg_ack     clk_cfg  out min 1.791     +0.000 +0.000 +0.000 +0.094
=========== ======== ======= ========= ====== ====== ====== =============

Setup and hold of the inputs agree to the picosecond at every corner.
The 4 to 5 ps of extra setup that release 1.x's model asked at fs_ready
(run r08) does not appear here. The clock-to-output arcs agree within
4 ps once the top applies the block's derates, and without them the
outputs move by 5% as in run r08 (0.230 ns and 0.221 ns on frq_word[9]
at ss). The top must therefore time the derivative with the block's
cell-delay derates, as it must release 1.x.

The block's figures differ from release 1.x's in two places. smp_i[5]
needs 0.702 ns of hold at ss (0.720 ns in run r08), because the interface
flops are still clocked early by the interface tap. The register port
asks more of the top: cfg_req needs 11.080 ns of setup and -3.803 ns of
hold at ss, against 6.376 ns and -1.116 ns in run r08, and fs_ready 6.166
ns of setup against 3.788 ns. Both lie within their budgets of 20.0 and
9.0 ns, and the only setup misses of run r19 lie inside the block.
Their paths were not traced.

3. Extraction
=============

The hand-off extracts each corner again instead of copying the flow's
parasitics. Its ss SPEF differs from the final stage's slow SPEF of run
r19 in the name-map numbers of 198 instances that were added late
(antenna diodes and slew buffers), and, with the names mapped back, in
5,048 values, most in the fifth significant digit. The compared arcs
rest on the hand-off's own SPEF, and the clock report gave the same
figures with it as run r19's with the flow's.

4. Not checked
==============

The views were built from the frozen copy only. A build from
``build/x8/eco`` and ``build/x8/final`` with the default inputs was
checked by a dry run but not run, because that folder is being rewritten
by the closing run. The final views must be built again from the closed
layout with ``make LEVEL=x8 handoff``, and the figures of this record then
change with the layout.

The models cover the functional mode only, with scan_clk a plain input,
and the model writer warned that it leaves out exceptions given with
``-to`` or ``-through`` (LPN-0006), which are the bounds of the clock
domain crossings. The arcs of the reset ports and of paths into a second
clock were not compared, and arcs were compared at zero port slew and one
load only. The abstract closes met1 to met5 over the whole die, and no
top router or grid was tried on it. The merged GDS was searched for
drawing shapes under three pins only (cfg_ack on met2, clk_core and
fs_valid on met3), and found them there.

The clock report at the top of ``build/x8`` comes from the tree stage
with placement estimates, before run r18, and was not used. The clock
figures of the integration notes come from run r19's report on the final
database, which this run reproduced.
