======================
r08: hand-off views
======================

The views that a top needs were built by ``make handoff`` from the routed
database and GDS of run r05, which is the layout of commit 2287171 (4
threads, 1 minute 29 seconds). The figures below will be taken again on
the release layout. The build folder held copies of the flow build's
stage sums, SRAM views, routed database, report and GDS, and make ran no
synthesis or layout stage. The hand-off rules name the routed database
and the GDS by their full path, because the stage sums record the build
folder, and a dependency on the route target would have rebuilt every
stage from synthesis on in the copy.

1. Views
========

The views are listed in the following table.

========================== ===============================================
file                       content
========================== ===============================================
fleurance_msd.odb          copy of the routed database
fleurance_msd.gds          copy of the merged GDS
fleurance_msd.lef          abstract with 163 signal pins, VDD and VSS as 63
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
clock/clock_report.txt     clock report on the routed database with the ss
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

The clock report repeats the figures of run r05, and the hand-off carries
it with its verdict.

.. code-block:: text

   FAIL  IF insertion 5.025 ns at slow, limit 1.80 ns
   FAIL  G1 insertion 4.907 ns at slow, limit 3.50 ns
   FAIL  G2 insertion 4.963 ns at slow, limit 3.50 ns
   FAIL  G3 insertion 4.929 ns at slow, limit 3.50 ns
   FAIL  G4 insertion 4.919 ns at slow, limit 3.50 ns
   clock report: FAIL, 5 of the checks missed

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
smp_i[5]    clk_core setup   -2.237    +0.000 +0.000 +0.000 +0.000
smp_i[5]    clk_core hold    3.376     +0.000 +0.000 +0.000 +0.000
fs_ready    clk_fs   setup   6.188     +0.058 +0.060 +0.051 +0.058
fs_ready    clk_fs   hold    -1.151    +0.000 +0.000 +0.000 +0.000
cfg_req     clk_cfg  setup   7.217     +0.000 +0.000 +0.000 +0.000
cfg_req     clk_cfg  hold    -1.598    +0.000 +0.000 +0.000 +0.000
frq_word[9] clk_core out max 5.991     +0.003 +0.001 +0.002 -0.283
frq_word[9] clk_core out min 5.300     -0.001 -0.001 +0.000 +0.277
fs_valid    clk_fs   out max 3.177     +0.000 +0.000 +0.000 -0.151
fs_valid    clk_fs   out min 2.809     -0.002 -0.001 +0.000 +0.145
cfg_ack     clk_cfg  out max 3.019     +0.000 +0.000 +0.000 -0.144
cfg_ack     clk_cfg  out min 2.645     -0.002 -0.002 +0.000 +0.137
=========== ======== ======= ========= ====== ====== ====== =============

Setup and hold of the inputs agree to the picosecond, except the setup
of fs_ready, where the model asks 51 to 60 ps more than the block at
every corner. The block's worst path from fs_ready ends at
``u_output.u_fifo.out_data[5]`` with 6.90 ns of data delay against 1.36 ns
of clock at ss. The difference stays with either data edge (58 ps falling
and 71 ps rising at ss) and with the case analysis of the test controls
lifted, and its cause was not found. It lies on the safe side for the top.

The clock-to-output arcs agree within 3 ps once the top applies the
block's derates. The model holds them without derates, whereas its setup
and hold arcs contain the derated paths already, and a cell-delay derate
at the top does not touch a check. A top timed without the 5% derates
would therefore see every output 5% early at the latest and 5% late at
the earliest (283 ps and 277 ps on frq_word[9] at ss), which is
optimistic for setup and for hold at the receiving flops. The top must
time the block with the same cell-delay derates.

Note that smp_i[5] needs 3.376 ns of hold at the block's pin at ss,
because the interface flops are clocked about 5 ns after the clock pin.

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

Two extractions of the same database are not identical. The ss SPEF of
this run differs from that of the routed report in 3,623 coupling
values, in the fourth significant digit.
