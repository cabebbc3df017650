=====================================================
r32: rounding loop shifts, and the core reset's reach
=====================================================

Three faults of the RTL were mended at both levels on 2026-12-23, each
from a test that failed first. The simulations ran in the simulator and,
for the testbench, inside the sign-off command (Verilator). The layout
figures of this record come from the flow's own timing of each build, or
from the sign-off command where it is named.

1. Loop shifts
==============

The timing loop's two shifts and the frequency loop's shift rounded
towards minus infinity, so a small error of either sign moved the
integrator and the frequency accumulator by half a unit a symbol on
average. The three shifts now round to nearest with halves away from zero
(``rsh``, specification, section 2), in the model and in
``rtl/msd_tracking.sv`` and ``rtl/x8/msd_tracking_x8.sv`` (commits
e32f634 and be8421b). The round-up bit is a carry into the adder that
follows each shifter, so no stage or latency changed. Against the model's
``rsh`` and true rounding, the RTL's round-up bit was compared for every
16-bit value at every shift from 0 to 15, with no mismatch.

The new testbench run ``loops`` (commit 049cb79) sends the transmitter
model's signal and checks each decision against the symbol sent, at the
best alignment of each block of 100. On the RTL and model before the
mend (the same bench, both levels) and after it:

========================================= ================= ============== ================= ==============
case                                      release before    release after  derivative before derivative after
========================================= ================= ============== ================= ==============
A, amplitude 900, symbols 32 to 2,999     184 wrong, from   0              192 wrong, from   0
                                          block 532                        block 532
A, amplitude 1,000                        165 wrong         0              170 wrong         0
B, 5,000 equal symbols, decisions from    187 wrong         0              195 wrong         0
symbol 6,000 to 6,499
C, KF = 10, no offset, settled words      -1,374.5 and      0.5 and -2.0   -1,374 and -1,374 -5.9 and 1.0
(bound +-30)                              -1,375.5
offset +-0.002 cycles a sample (+-524.3,  -1,017 and -2,062 505.2 and      -1,005 and -2,078 511.8 and
KF = 8, bound +-60)                                         -549.8                           -557.6
========================================= ================= ============== ================= ==============

Before the mend cases A and B also lost decisions (2,999 of 3,000 and
6,480 of 6,500), which the run counts as failures. The run takes 2.2 s
at 4 lanes and 1.5 s at 8 lanes inside the sign-off command.

The run departs from the cases as first written in three places:

* Case B judges the decisions from symbol 6,000 on, 700 symbols after
  the run of equal symbols. During that run the frequency loop takes the
  steady tone for an offset and drives the word to about 22,900, and the
  first 1,200 decisions after the run held 190 wrong ones while it
  returned (600 to 700 symbols). This is the frequency loop's behaviour
  on a long run of equal symbols, not the timing loop's, and it is listed
  among the README's known weaknesses.
* Cases C and the offset case send alternating symbols. With random
  symbols the word wanders by about 150 units at KF = 10 (44 and -227
  with no offset), which no bound of a few units can judge.
* The offset case runs at KF = 8, since at KF = 10 the word was still
  climbing after 30,000 symbols. A residue of up to about 40 units stays.

Shifts that round towards zero were not tried in the bench, so the run
is not shown to refuse them.

Synthesis (its own estimate before layout): release 1.x 55,345 cells
against 55,971 before, the derivative 93,595 against 94,602; no tracking
endpoint among the ten worst at either level. A first form that rounded
KP with an incrementer before its register made ``u_tracking.step_error``
the tenth worst path (-1.86 ns before layout), so the round-up bit of KP
is kept in a register beside the error and added in the step adder.

2. The core reset's reach
=========================

2.1 Assertion on clk_core edges
-------------------------------

The core reset was asserted at once. Its fall changed the D inputs of
flops that it does not clear while their clocks ran: the FIFO's write
pointer and entries (``rst_fs_n`` domain, clocked in G4) through
``push``, and ``cfg_rdata`` (clk_cfg) through the cleared read data. The
unit test ``tests/fifo_core_reset_tb.sv`` (``make fifo-reset``, commit
f49efc5) models a setup and hold window on the write side's flops, in
which a flop whose D changes between edges takes old or new per bit, and
sweeps the fall across the push edge of every write pointer (112
resets). With the reset asserted at once 59 of 112 resets left the east
port wrong (stale words presented, or no decision moved again); with
the core reset asserted on clk_core edges (commit 7066a82) none did,
3,359 decisions were delivered and the flush was seen within 5 clk_fs
edges. ``make fifo-reset-fails`` applies ``tests/cases/core_reset_async.patch``
and refuses it (seeds 2 and 3: 54 and 55 of 112).

2.2 Read data through a core reset
----------------------------------

The testbench's ``resets`` run now sweeps rst_core_n's fall across
register handshakes (63 resets over a CAPABILITY read, a LOOP_GAIN read
and a LOOP_GAIN read-modify-write, held 175 ns, commit cc4c693). It
failed 27 checks with the reset asserted at once (for example "read of
00 gives 00000000 at clk_cfg edge 2 after rst_core_n fell"), 24 with the
assertion on edges alone, and passes with the read data held through the
reset (commit e17ecdd) at both levels: 9 requests acknowledged before
the fall, 31 by the third clk_cfg edge after it with the value read
before the reset, 44 after the reset on the reset values.

2.3 The reset tree
------------------

On the first layout of that RTL the flow's timing, with the clear arcs
enabled, took the path from the synchronizer's second stage through the
reset tree and a channel clear's clear pin into
``u_output.u_fifo.write_binary[2]/D`` to arrive 18.46 ns after the edge
(launch at 1.39 ns) against 12.88 ns required at ss: the tree, which
holds delay cells for removal, reaches the clear pins up to about 10 ns
after the edge. So a flop that the tree clears still changes between
edges, at a time that depends on the corner. The flops that feed the
FIFO's write side, the clock-gate latches or the west port now take the
core reset on the clock edge through a timed select (commit cc3d60d):
the second read stage, the soft ring's read data, the channel clears,
the gate enables and the west port's output registers.

The derivative's first layout of that RTL missed setup by 0.410 ns at ss
(28 recovery checks): synthesis had written the core reset's scan bypass
as an a222oi with a consensus term, which kept the timer's arc from
rst_core_n into the reset tree open in functional mode. The bypass of
each reset synchronizer is now a kit mux (commit d2bc8e4), which the case
analysis on scan_mode closes. The crossing check then found that
rst_core_n no longer reaches the core synchronizer's second stage, and
its entry names the first stage alone.

3. Figures for the documents
============================

The measurement runs of ``tools/measure.mk`` (commits fec00cb and
f6bd69c) are testbench tests that no design file lists.

* ``make measure-latency``: release 1.x's RTL at LANES = 8, eight
  channels in turn at full load, period 4.000, reset gains, phases
  pulled back 1.94 to 2.62 samples. The largest latency of a run was 37
  to 43 cycles; from 35,000 to 40,000 cycles the largest was 31 to 35
  and most words took 27 (``1249 words, latency at most 35, mostly 27
  (1092 words)``). One channel at full load: every word 12 cycles plus
  its lag, 15 at most.
* ``make measure-periods``: both levels, 2,168 decisions judged a
  period. 0 wrong from 4.000 to 4.012 samples in every run; at 4.014
  wrong in 4 of 8 runs (up to 36); 39 to 95 at 4.020; 455 to 498 at
  4.030; 700 to 729 at 4.050; 831 to 894 at 4.1 and 4.2. The loops before
  the rounding repair gave the same range (18 to 40 wrong at 4.020).
  KP = 1 with KI = 4 followed up to 4.036.
* ``make measure-overlap``: rst_fs_n released from 200 ns before to 60
  ns after rst_core_n, 160 releases a run. Release RTL, 8 runs: late
  first samples only for releases 102.2 to 45.2 ns before rst_core_n's,
  1,084 on time and 53, 53, 57 and 33 late by 1, 2, 3 and 4 clk_core
  cycles; the derivative, 2 runs: 269 on time and 10, 16, 17 and 8 late
  by 1 to 4.

4. Not checked
==============

The latency and period measurements were not shown to fail on the RTL
before the loop repair, which gives the same figures. The structural
check of the core reset's boundary and the unit test's model of the
reset tree's delay are recorded with the layouts (run r33).
