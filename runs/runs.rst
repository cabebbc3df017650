==================
Fleurance-MSD runs
==================

1. Run table
============

Each run that decided something is listed in the following table, with
the commit it was made from. Slacks are at ss_100C_1v60 with 5% OCV and
the specification's uncertainty. Before the clock tree, clocks are ideal
with the planned insertion delays (1.8 ns in the interface region, 3.5 ns
in the gated regions), so hold figures before the tree are not final.
Overflow and DRC counts need routing and are not measured (n/m) before
it. From run r05 on, slacks come from extracted parasitics and hold is
the worst of ss and ff; overflow counts edges without a free track, and
DRC counts router markers (r05, r10, r11, r13) and the kit's DRC deck
(r06, r12, r15; r14 gives the deck's count of r12 for the same layout).

===== ========= ============== ===== ======= ======== ======== ======== ======== ===== ========================
run   commit    stage reached  LANES cells   WNS (ns) TNS (ns) hold WNS overflow DRC   area
===== ========= ============== ===== ======= ======== ======== ======== ======== ===== ========================
r01   4f8af49   synthesis      8     61,007  n/m      n/m      n/m      n/m      n/m   1.934 mm2 with SRAMs
r01   4f8af49   synthesis      4     56,672  n/m      n/m      n/m      n/m      n/m   1.893 mm2 with SRAMs
r02   4f8af49   placement      8     n/m     -1.241   -1.241   -1.389   n/m      n/m   46.0% of 4.55 mm2 core
r02   b079929   placement      8     70,972  +0.293   0.000    -1.268   n/m      n/m   46.01% of 4.546 mm2 core
r03   98e126a   placement      4     64,332  +0.101   0.000    -1.279   n/m      n/m   45.99% of 4.416 mm2 core
r05   2287171   routing        4     73,724  +0.427   0.000    +0.105   0        0     781,468 um2 cells
r06   2287171   sign-off       4     73,731  +0.472   0.000    +0.136   0        0     49.32% of 4.416 mm2 core
r10   2bf1eeb   routing        4     79,999  +0.190   0.000    +0.105   0        0     797,032 um2 cells
r11   9817521   routing        4     68,828  -0.841   -6.956   +0.141   0        0     43.71% of 4.746 mm2 core
r13   2bf1eeb   ECO            4     78,069  +0.178   0.000    +0.133   0        0     768,271 um2 cells
r12   9817521   sign-off       4     82,884  +0.504   0.000    +0.092   0        0     46.28% of 4.746 mm2 core
r14   f87f6d0   ECO (capture)  4     82,884  +0.504   0.000    +0.092   0        0     46.28% of 4.746 mm2 core
r15   2da3794   sign-off       4     82,884  +0.504   0.000    +0.092   0        0     46.28% of 4.746 mm2 core
r16   4aa2580   simulation     8     n/m     n/m      n/m      n/m      n/m      n/m   release 1.1's RTL at 8 lanes
r17   eba9970   placement      8     108,782 -0.304   -0.304   -0.960   n/m      n/m   41.83% of 5.783 mm2 core
r17   eba9970   placement      8     72,325  -0.011   -0.011   -0.956   n/m      n/m   42.40% of 4.950 mm2 core, release 1.1's RTL
r18   42fa2e9   sign-off       8     134,679 -0.118   -0.186   +0.034   0        0     45.26% of 5.783 mm2 core
r19   becc04f   sign-off       8     134,384 -0.112   -0.139   +0.001   0        0     45.84% of 5.690 mm2 core
r20   b57e4fd   simulation     8     n/m     n/m      n/m      n/m      n/m      n/m   testbench with pipes run
r21   642de03   hand-off       8     n/m     n/m      n/m      n/m      n/m      n/m   views of run r19's layout
r22   877ee1e   timing         8     134,384 -0.281   n/m      +0.009   n/m      n/m   run r19's layout, kit's cut resistance
r23   c39368c   routing        8     139,479 +0.185   0.000    +0.146   0        0     46.89% of 5.690 mm2 core
r24   176078a   sign-off       8     139,479 +0.364   0.000    +0.128   0        0     46.89% of 5.690 mm2 core, electrical failed
r24   ca8fc82   sign-off       8     139,609 +0.364   0.000    +0.129   0        0     46.90% of 5.690 mm2 core, mutants open
r25   1365e5d   simulation     8     n/m     n/m      n/m      n/m      n/m      n/m   mutant proof at patience 1, 10, 100
r26   6c7f063   simulation     4     n/m     n/m      n/m      n/m      n/m      n/m   registers run fails on the west port
r26   6c7f063   simulation     8     n/m     n/m      n/m      n/m      n/m      n/m   clear window checked, queues run
r27   fe0671d   sign-off       4     82,884  +0.504   0.000    +0.092   0        0     46.28% of 4.746 mm2 core, testbench open
r27   fe0671d   sign-off       8     139,624 +0.364   0.000    +0.129   0        0     46.90% of 5.690 mm2 core, mutants open
r28   414d0b5   ECO            4     82,907  +0.502   0.000    +0.092   0        0     46.28% of 4.746 mm2 core, release 1.2 (port-net form)
r28   17622be   ECO            4     82,907  +0.503   0.000    +0.092   0        0     46.28% of 4.746 mm2 core, release 1.2
r29   17622be   sign-off       4     82,907  +0.503   0.000    +0.092   0        0     46.28% of 4.746 mm2 core, release 1.2 signed off
r29   17622be   sign-off       8     139,624 +0.364   0.000    +0.129   0        0     46.90% of 5.690 mm2 core, mutants open
r30   39fa938   sign-off       4     86,914  +0.503   0.000    +0.092   0        0     46.94% of 4.746 mm2 core, release 1.3 spares, recorded
r31   9ab215a   sign-off       4     86,914  +0.503   0.000    +0.092   0        0     46.94% of 4.746 mm2 core, release 1.3 signed off
r31   9ab215a   sign-off       8     139,624 +0.364   0.000    +0.129   0        0     46.90% of 5.690 mm2 core, mutants open
r33   ab05bfe   sign-off       8     137,143 +0.414   0.000    +0.125   0        0     46.73% of 5.690 mm2 core, gatesim and mutants open
r33   467cd9f   sign-off       4     83,157  +0.453   0.000    +0.116   0        0     46.29% of 4.746 mm2 core, release 1.4 signed off
r34   069e5b1   simulation     4     n/m     n/m      n/m      n/m      n/m      n/m   timing pull-in and runs of equal symbols
r34   069e5b1   simulation     8     n/m     n/m      n/m      n/m      n/m      n/m   the same on the derivative's RTL
r35   467cd9f   gate level     8     137,143 n/m      n/m      n/m      n/m      n/m   seed 1 miss traced to the west port at power-up
r36   224b15e   sign-off       8     129,915 +0.411   0.000    +0.116   0        0     46.61% of 5.690 mm2 core, release 2.2, mutants open
r36   90a79b0   sign-off       4     86,467  +0.041   0.000    +0.134   0        0     46.43% of 4.746 mm2 core, release 1.5 signed off
r37   371351f   simulation     4     n/m     n/m      n/m      n/m      n/m      n/m   wrong decisions after runs of equal symbols
r37   371351f   simulation     8     n/m     n/m      n/m      n/m      n/m      n/m   the same on the derivative's RTL
===== ========= ============== ===== ======= ======== ======== ======== ======== ===== ========================

Cells after synthesis count every cell that synthesis maps. Cells after
placement count placed standard cells without taps and macros. Where a
synthesized count is given elsewhere, it is the sign-off command's
(standard cells of ``files.synth``, SRAMs not counted: 55,964 for
release 1.0's netlist, 55,068 for release 1.2's) unless it is said to be
the synthesis log's, which counts the 7 SRAMs too (55,971 and 55,075).

2. Records
==========

* ``r01_trial_synthesis.rst``: cell counts at both lane counts, and the
  choice of LANES.
* ``r02_west_input_path.rst``: the west input register path after the
  first placement.
* ``r03_placement.rst``: placement at LANES = 4.
* ``r04_testbench.rst``: mutants, coverage and the read-port assertions.
* ``r05_trees_and_routing.rst``: clock trees, routing, GDS and the
  insertion-delay attempts.
* ``r06_signoff.rst``: the whole sign-off run.
* ``r07_chain_order.rst``: a trial of the scan chain order for the
  crossings at the scan outputs.
* ``r08_handoff_views.rst``: the views for the top and their models
  against the block.
* ``r09_test_work.rst``: mutants, predicted history drops and the
  decision-feedback figure.
* ``r10_clock_trees.rst``: the own clock-tree structure, its attempts
  and their stages.
* ``r11_outline_and_growth.rst``: the fixed outline, cell-area growth by
  class and the build without setup repair at global route.
* ``r12_signoff.rst``: the release sign-off run from a checkout.
* ``r13_eco_stage.rst``: the ECO stage on three layouts.
* ``r14_capture_eco.rst``: capture timed on the release 1.0 database, the
  capture ECO, and a trial of its repair.
* ``r15_signoff.rst``: the release 1.1 sign-off run of both
  configurations from a checkout, and the views from the ECO's database.
* ``r16_lanes8_measurement.rst``: release 1.1's RTL at eight lanes, the
  measurement before the full-rate derivative.
* ``r17_derivative_placement.rst``: the full-rate derivative and release
  1.1's RTL at eight lanes through placement, the trial outline, the
  clock budget and the paired trunk of G3.
* ``r18_derivative_first_pass.rst``: the derivative's first full pass and
  its whole sign-off run, the own checks and the outline from its routed
  area.
* ``r19_derivative_clock_tree.rst``: the derivative's clock tree taken
  apart by stage, the measures, and the second pass on the fixed outline.
* ``r20_derivative_testbench.rst``: the derivative's pipes run, its words
  timed to the cycle, the probes of pipe 1 and both queues, and the
  mutants at both lane counts.
* ``r21_derivative_handoff.rst``: the derivative's views for the top from
  a copy of run r19's layout, and their models against the block.
* ``r22_derivative_correlation.rst``: the flow's timing against the
  sign-off command's on one database, the cut resistance and the
  double-width trunk, before and after.
* ``r23_derivative_closure.rst``: the paired trunk without repeater or
  double width, the late clock of the output-overflow flags, the repair
  at global route and the area, pass by pass.
* ``r24_derivative_signoff.rst``: the derivative's closing sign-off runs,
  the ECO stage's slew repair on the extracted wires and the own checks.
* ``r25_mutant_proof.rst``: the derivative's mutant check at three
  values of patience, and the proof's fixed time limit.
* ``r26_testbench_last_cases.rst``: the clear's cycle found from the
  samples that meet an enable, release 1.x's west port at a clear on a
  ready word, and the queue search's pattern replayed.
* ``r27_release_2_0.rst``: release 2.0's ``make signoff`` from a clone,
  both levels, the recorded latency figure of release 1.x, the hand-off
  views and the release commit.
* ``r28_release_1_2_eco.rst``: release 1.2's ECO on release 1.1's
  database: the patch, the nets that the router touched, timing before
  and after, the trials, the own checks, the views against release
  1.1's and the sign-off runs in the working checkout.
* ``r29_release_1_2.rst``: release 1.2's ``make signoff`` from a clone,
  release 1.2 and the derivative, and the release commit.
* ``r30_release_1_3_spares.rst``: release 1.3's spare stage on release
  1.2's database: the budget, the stage form by form, the wiring that
  the spares keep clear of, the own checks, the views against release
  1.2's and the recording sign-off run in the working checkout.
* ``r31_release_1_3.rst``: release 1.3's ``make signoff`` from a clone,
  release 1.3 and the derivative, and the release commit.
* ``r32_loops_and_resets.rst``: the loop shifts rounded to nearest, the
  core reset's reach into other reset domains, their tests, and the
  measurements behind the interface's figures.
* ``r33_release_1_4_and_2_1.rst``: both levels laid out anew from that
  RTL, form by form, and their recording sign-off runs.
* ``r34_loop_measurements.rst``: the timing loop's pull-in against the
  input level and start phase, runs of equal symbols with the words
  applied, and the bounds that the interface states.
* ``r35_power_up_west_port.rst``: the derivative's gate-level miss from
  one random start traced to the west port's power-up values, the
  testbench change taken back for the lock, and the ``tool:`` row tried
  again.
* ``r36_release_1_5_and_2_2.rst``: the west port's valid flag cleared by
  the ``rst_core_n`` pin at both levels, its tests, the trunk reach and
  the spare stage's slew rule that release 1.x's layout needed, and the
  recording sign-off runs of release 1.5 and 2.2.
* ``r37_equal_run_rate.rst``: the share of runs of equal symbols
  followed by wrong decisions, by run length, at the reset gains and at
  KF = 8, which replaced the interface's bounds on run length.
