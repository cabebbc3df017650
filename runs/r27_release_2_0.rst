=======================================
r27: release 2.0 sign-off from a clone
=======================================

``make signoff THREADS=7 X8_SIGNOFF_FLAGS=--record`` ran on a fresh
clone of commit fe0671d with an empty build folder, from 02:46 to 04:46
on 2026-12-22 (119 minutes). The machine had 15 cores and 47 GB, under
the 64 GB that both levels need side by side, so the target built and
signed off release 1.x first and the derivative after it. The largest
process took 14.3 GB. Sampled every 30 s, the memory in use on the
machine reached 41.8 GB while the two release 1.x runs shared it with a
run of the test command, and 46.0 GB, near the machine's size, while the
derivative's run shared it with the first run of section 3. Both levels'
layouts do not depend on the thread count: release 1.1's routed DEF at 4
and 8 threads, and the derivative's at 7 and 8, were equal byte for byte
before the run.

1. Release 1.x
==============

The release 1.0 block was built from synthesis to GDS in 5 minutes,
the capture ECO applied to a copy of its database, and the sign-off
command run on both configurations side by side (02:51 to 03:35). The
verdicts were as follows.

.. code-block:: text

   SIGNOFF FAIL fleurance_msd (not signed off): 24 passed; failed: record; open: bench,
   coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL fleurance_msd_capture (not signed off): 24 passed; failed: record; open:
   bench, coverage, mutants, gatesim, frozen; not applicable: lock, rebuilt, levels, faults

The open items are those of the ``registers`` run, which fails on
release 1.x's west port since run r26, and the capture ECO's frozen
check ('tool:' row). All stand in ``signoff/pending``. The record check
held 20 of 21 figures and failed on the frequency-correction latency,
which the testbench has printed at both lane counts since commit
5b955d5, after release 1.1's figures were recorded (run r15):

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_frequency_latency_cycles

The bench check wrote it (16 cycles) with ``--record`` for each
configuration in turn (commit a0e4e41), and both configurations were
then run again on the release commit (section 3). The lock check has no
locked limits beside a clone outside the working checkout and was not
applicable there. Run in the working checkout on the same commit, it
passed for all three configurations.

The figures equal those of runs r12 and r15 for the same layout but the
power on the workload, 124.6 mW against 124.9 mW. The layout is the
same byte for byte, so the difference comes from the workload run's
activity under the testbench's changes since run r15. The own checks passed on both
layouts: the clock report (insertion 2.62 to 3.36 ns in the gated
regions and 1.35 ns in the interface region at ss, skew 0.17 to 0.55
ns), the scan shift through 8 chains of 7,876 flops, the four-state
reset (4,316 samples), the placement check, utilization 46.28% and
``make capture-unchanged``. ``make release-check`` passed (68 inputs as
in release 1.1). Release 1.1's routed DEF from this run equals one
built at 7 threads from a clone of its release commit 2da3794 byte for
byte (``cmp``).

``make THREADS=4 handoff handoff-fails compare-views`` wrote release
1.x's views from the capture ECO's database of this run. The abstract
and each model agree on 163 signal pins on the die edge and 130 supply
shapes on met5, the three broken inputs were refused, and each model
matched the block within 6 ps at every corner with the block's derates
(frq_word[9] at ss: 4.930 ns in the block, 4.936 ns in the model).

2. Derivative
=============

The derivative was built from synthesis to GDS from the same layout
inputs as run r24 (03:35 to 03:45), and the sign-off command ran on it
in the modes func, shift and capture with ``--record`` (03:45 to 04:45,
60 minutes):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2208 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent, 2 set aside)
   PASS  lvs          11 of 11 items passed, 2117 s
   PASS  drc          3 of 3 items passed, 3586 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fleurance_msd_x8 (not signed off): 27 passed; open: mutants;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The 22 figures that it wrote equal those of run r24, so
``runs/signoff.csv`` did not change, and no figure moved with the new
testbench. The main figures are given in the following table (ns unless
marked).

============================== ======================================
figure                         run r27
============================== ======================================
setup func ss / tt / ff        +0.364 / +1.951 / +2.528
setup shift and capture ss     +9.865
hold func ss / tt / ff         +0.473 / +0.234 / +0.129
hold shift and capture         +0.601 / +0.254 / +0.129
worst slew, ss                 0.633 at clock_gate4_leaf_7126545/A
clock-pin slew, tt             132.4 ps
port skew, ss                  clk_core 0.345, clk_fs 0.020, clk_cfg
                               0.073, scan_clk 0.667
coverage, lines / branches     99.31% / 97.98%, 11 runs
power on the workload (est.)   178.0 mW (SRAMs 54.6, clock 28.7)
static IR drop (est.)          VDD 0.039% (0.70 mV), VSS 0.035%
synthesized / placed cells     94,595 / 139,624
============================== ======================================

The own checks passed: the clock report (insertion G1 2.763, G2 3.318,
G3 3.231 and G4 3.113 ns at ss, skew 0.423 ns at most, enables setup
+8.136 and hold +0.534 ns at worst, 96.6% of flops gated), the scan
shift through 8 chains of 10,809 flops, the four-state reset, the
placement check and utilization 46.90%. ``make LEVEL=x8 THREADS=4
handoff handoff-fails compare-views`` wrote the views from this
database: 163 signal pins on the die edge and 143 supply shapes on met5
agree in the abstract and all three models, the three broken inputs
were refused, and the models matched the block within 7 ps at every
corner with its derates (frq_word[9] at ss: 4.683 ns in the block,
4.690 ns in the model).

3. Release commit
=================

Release 2.0 is commit a0e4e41. It differs from the candidate fe0671d
only by the recorded figure of section 1. Both release 1.x
configurations were run again on it, in a clone of it in the working
folder whose build folder was that of this run, so the layouts and
their GDS were those of section 1 (``signoff run ... -j 4``, one after
the other). The verdicts were as follows.

.. code-block:: text

   SIGNOFF OPEN fleurance_msd (not signed off): 26 passed; open: bench,
   coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN fleurance_msd_capture (not signed off): 26 passed; open: bench,
   coverage, mutants, gatesim, frozen; not applicable: rebuilt, levels, faults

The lock check passed in both, and the record check passed on all 22
of its items, the added figure among them. The first run took 38
minutes and the second 44.

4. Not checked
==============

The two release 1.x configurations were not run again with a whole
``make signoff`` after the recorded figure was added; section 3 gives
the sign-off command's runs on the layouts of this run.
