======================
r08: hand-off views
======================

The views that a top needs were built by ``make handoff`` in the build
folder of the release run (run r12, a clone of commit 9817521, 4
threads), from its final database and GDS, after the sign-off run and
without rebuilding any stage (2 minutes). ``make compare-views`` then
gave the comparison below, and a build of the same layout in another
folder gave the same figures. A first build on the layout of commit
2287171 gave the same differences within 0.06 ns.

1. Views
========

The views are listed in the following table.

========================== ===============================================
file                       content
========================== ===============================================
fleurance_msd.odb          copy of the routed database
fleurance_msd.gds          copy of the merged GDS
fleurance_msd.lef          abstract with 163 signal pins, VDD and VSS as 65
                           met5 straps each, and every layer in use closed
                           over the die
fleurance_msd_CORNER.lib   timing model of the functional mode, for CORNER
                           ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
fleurance_msd_CORNER.spef  parasitics from the kit's maximum, nominal and
                           minimum rules, in the same order
fleurance_msd.v            routed netlist without supply pins
fleurance_msd.pg.v         routed netlist with supply pins
fleurance_msd_func.sdc     functional constraints, read with the tree built
                           as in the routed report
fleurance_msd_shift.sdc    shift constraints, read in the same way
clock/clock_report.txt     clock report on the final database with the ss
                           and ff parasitics
========================== ===============================================

Each model was written in a session that held its own corner's libraries
alone, from the functional constraints without the set_driving_cell
line, after the extraction of the same session. Each model was then read
in a fresh session beside the abstract. Their ports agree by name and
direction, every signal pin touches the die edge, and the supply pins lie
on met5 only. The same check refused a copy of the abstract with cfg_ack
moved 5 um into the die, a copy with the VSS straps on met4, and a model
cut short (``make handoff-fails``).

The clock report meets every target, as in run r12.

.. code-block:: text

   clock report: pass

2. Models against the block
===========================

``make compare-views`` timed the routed block at each corner with that
corner's parasitics and the constraints of the models, and timed each
model inside a wrapper with the same ports and constraints. On the
compared ports the port delay was set to 0 on the port's own clock and
the clock uncertainty to 0, so that each figure is an arc of the model.
These are the setup and hold of an input against the clock port and the
clock-to-output delay into 0.010 pF, all at zero slew on the ports. The
wrapper was timed with the block's derates (5% on cells and nets) and
again without them.

The differences, model less block, are shown in the following table in
ns at each corner, with the block's own figure at ss_100C_1v60 for scale.
The last column gives the difference at ss for the model timed without
derates.

=========== ======== ======= ========= ====== ====== ====== =============
port        clock    arc     block, ss ss     tt     ff     ss, no derate
=========== ======== ======= ========= ====== ====== ====== =============
smp_i[5]    clk_core setup   -0.134    +0.000 +0.000 +0.000 +0.000
smp_i[5]    clk_core hold    0.720     +0.000 +0.000 +0.000 +0.000
fs_ready    clk_fs   setup   3.788     +0.005 +0.005 +0.004 +0.005
fs_ready    clk_fs   hold    -0.126    +0.000 +0.000 +0.000 +0.000
cfg_req     clk_cfg  setup   6.376     +0.000 +0.000 +0.000 +0.000
cfg_req     clk_cfg  hold    -1.116    +0.000 +0.000 +0.000 +0.000
frq_word[9] clk_core out max 4.930     +0.006 +0.003 +0.000 -0.229
frq_word[9] clk_core out min 4.381     -0.002 +0.000 +0.000 +0.228
fs_valid    clk_fs   out max 2.832     +0.000 -0.001 +0.000 -0.135
fs_valid    clk_fs   out min 2.505     +0.000 -0.001 +0.000 +0.131
cfg_ack     clk_cfg  out max 3.020     +0.000 +0.000 +0.000 -0.144
cfg_ack     clk_cfg  out min 2.680     -0.001 -0.002 +0.000 +0.140
=========== ======== ======= ========= ====== ====== ====== =============

Setup and hold of the inputs agree to the picosecond, except the setup
of fs_ready, where the model asks 4 to 5 ps more than the block at every
corner (51 to 60 ps on the layout of commit 2287171). Its cause was not
found. It lies on the safe side for the top.

The clock-to-output arcs agree within 6 ps once the top applies the
block's derates. The model holds them without derates, whereas its setup
and hold arcs contain the derated paths already, and a cell-delay derate
at the top does not touch a check. A top timed without the 5% derates
would therefore see every output 5% early at the latest and 5% late at
the earliest (229 ps and 228 ps on frq_word[9] at ss), which is
optimistic for setup and for hold at the receiving flops. The top must
time the block with the same cell-delay derates.

Note that smp_i[5] needs 0.720 ns of hold at the block's pin at ss,
because the interface flops are clocked about 1.3 ns after the clock pin
by the early interface tap (about 5 ns on the layout of commit 2287171,
where the interface region was balanced with the gated ones).

3. Not checked
==============

The models cover the functional mode only, and scan_clk is a plain input
in them. The model writer leaves out exceptions given with ``-to`` or
``-through``, which are the bounds and hold exceptions of the clock
domain crossings. The compared arcs pass none of them, but the arcs of
the reset ports and of paths into a second clock were not compared.
Arcs were compared at zero port slew and one load only.

The abstract closes met1 to met5 over the whole die, the supply straps
included, so a top cannot route across the block. A top's router and
grid were not tried on it. The SDC files name block registers as the
reference pins of the port budgets, so they serve the block's own timing
and not a top's.

Two extractions of the same database are not identical. On the layout
of commit 2287171 the hand-off's ss SPEF differed from the routed
report's in 3,623 coupling values, in the fourth significant digit. This
was not measured again on the layout of record.
