====================================================
r09: surviving mutants, history drops and feedback
====================================================

The sign-off command's bench, coverage and mutant checks, and then its
gate-level simulation, were run on the frozen RTL at LANES = 4 with the
reworked testbench. The whole sign-off run r06 had left four survivors
over all modules and one in control logic.

.. code-block:: text

   note: survivor 10 (all): rtl/msd_lanes.sv:68: '|stage_valid' stuck at 1, in the logic of u_gate_control.lanes_busy
   note: survivor 16 (all): rtl/msd_reset_sync.sv:16: u_fs_reset.first_stage is never reset
   note: survivor 17 (all): rtl/msd_gate_control.sv:38: u_gate_control.gate_enable is never reset
   note: survivor 19 (all): rtl/msd_reset_cross.sv:22: u_frontend.u_ring0.scan_mode inverted as the condition
         of 'scan_mode ? rst_n_in : synced', in the logic of u_fifo_reset.rst_n_out
   note: survivor 98 (control): rtl/msd_sync.sv:16: u_control.u_cfg_port.u_ack_sync.data_out is never reset

Each survivor was written into a private copy of the RTL and run through
all nine runs with a trace of every output port, starting from all ones as
the mutant check does. All five gave traces identical to the unchanged
RTL, so no run reached the difference.

1. Survivors
============

Mutant 16 releases the clk_fs reset after one edge instead of two. The
read side then acts at the second edge after ``rst_fs_n`` rises and drops
its flushed flag one edge early. The ``resets`` run now asserts
``rst_core_n`` and ``rst_fs_n`` together, releases ``rst_fs_n`` first and
releases ``rst_core_n`` between the second and third clk_fs edges after
it. The read side is then still in its reset state, the FIFO counts as
emptied, and the core must take the sample after its second edge
(*Fleurance-MSD interface*, section 8). The mutant holds the core in reset
for a few more cycles, and the run fails on the first words of the new
sessions.

.. code-block:: text

   16,all,caught,"test=resets,seed=1",rtl/msd_reset_sync.sv:16: u_fs_reset.first_stage is never reset
   BENCH FAIL 93469088 ns: channel 4 session 29 symbol 0: frequency word 7, expected 9

Three survivors are equivalent at the ports. They are listed with the
reason in the following table. The reasons were found by reading the RTL,
and the port traces agree with them. No proof was made.

====== ===================================================================
mutant reason
====== ===================================================================
10     G3 and G4 get clock edges while idle. Every register there holds
       when idle, or is a pipeline register that each window writes before
       it reads it. The FIFO's copy of the read pointer is refreshed
       because the lanes keep gate 4 open for at least ten edges before a
       decision reaches the rings.
17     The gated regions get no clock edges while the core is in reset.
       Their flops have asynchronous resets, which act without an edge.
       From a start of zeros the simulator sees no falling reset edge and
       no clock edge, so the gated flops keep zero instead of their reset
       values and every run fails. The mutant check starts from all ones,
       where the falling edge is seen.
98     The request fields may be captured one clk_cfg edge later in a
       register-port reset. The fields are captured again at the edge that
       raises the next request, before the core can start an access.
       A formal check of the register port and bank with free clocks found
       a counterexample that needs a reset shorter than one clk_cfg cycle
       and clk_core stopped for several clk_cfg edges, which the
       interface does not allow.
====== ===================================================================

Mutant 19 is not equivalent and stays a survivor. It empties and
releases the clk_core side of the FIFO at once on ``rst_fs_n`` instead of
two clk_core edges later. A decision that leaves a soft-decision ring in
those two cycles is lost by the RTL and kept by the mutant. The interface
counts such a decision as in transit and allows both outcomes, so no
check drawn from it can tell them apart.

2. History drops
================

The testbench now follows the history banks and the slot sequencer
cycle by cycle, three cycles behind the west port. Each frequency word
marks the cycle in which its symbol's history write is decided. The
written count and the window index take effect two cycles after a write
and a slot start, and a slot starts every 8 cycles (4 with 8 lanes) for
the next ready channel in round-robin order. A symbol is dropped when the
channel already holds eight symbols from ``k_next - 2`` on. The model
holds each formed symbol until the bench writes or drops it, and decides
its windows over the written symbols only.

The prediction stays exact while every clear lands on an idle channel.
A clear of a channel with windows in flight may land in any cycle of the
handshake, so the bench stops following until the next core reset and
takes every symbol as written. That happens only in the ``registers`` and
``mixed`` runs, below the accepted rate. The sessions above the rate in
``workload`` and ``period_below`` are now compared decision by decision,
and the history-overflow flags are compared with the predicted channels.

.. code-block:: text

   checked: 3984 frequency words, 3493 soft decisions, 2448 bits against the transmitter, 24 sessions
   symbols dropped at a full history, as predicted: 443

The check was seen to fail on an RTL copy that drops a symbol at seven
held symbols instead of eight.

.. code-block:: text

   workload:     BENCH FAIL 244453300 ns: channel 6 session 15 symbol 9: soft decision -111, expected -128
   period_below: BENCH FAIL 2053300 ns: channel 0 session 1 symbol 10: soft decision -15, expected -128

3. Decision feedback
====================

The feedback loop inside the lanes cannot be seen at the ports. The bench
measures the spacing of one channel's decisions at the east port while
its windows follow in consecutive slots. Each window needs the decision
of the one before, and a late decision would change the compared soft
values, so the spacing bounds the feedback. In ``period_below`` channel 0
takes one sample per cycle at a period of 3.99 samples, and 400 decisions
are timed once its ring holds 16 samples. The figure is checked against
one symbol at full rate, which is 4 cycles with 8 lanes and 8 cycles with
4 lanes. The results are shown in the following table.

========================= ======== ===================
build                     measured limit
========================= ======== ===================
LANES = 4 (the block)     8.00     8 (4 at 8 lanes)
LANES = 8 (private copy)  4.00     4
========================= ======== ===================

With the limit lowered to 3.9 cycles at 8 lanes (7.8 at 4 lanes) the run
failed.

.. code-block:: text

   FIGURE decision_feedback_cycles 8.00
   BENCH FAIL 100293300 ns: decisions of channel 0 8.003 cycles apart, limit 7.8 with 4 lanes

4. Results
==========

The verdict lines of the two runs, one for the bench, coverage and mutant
checks and one for gate-level simulation, are below.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 644 s
   PASS  gatesim      18 of 18 items passed, 554 s
   figures: bench_lanes=4 bench_cycles_per_symbol=8 bench_decision_feedback_cycles=8

The broken inputs that were seen to fail are kept as patches in
``tests/cases``: ``history_full_early.patch`` (drops one symbol early),
``fs_reset_one_edge.patch`` (the reset synchronizers' first stage without
its reset, which fails ``resets`` like mutant 16) and
``feedback_limit_low.patch`` (the feedback limit at 3.9 cycles).

The results before and after are shown in the following table. The
instructions were counted with callgrind on the unchanged and the new
testbench, because the machine's wall-clock times varied with its load
by more than the change.

=================================== =============== ===============
figure                              r06             this run
=================================== =============== ===============
mutants caught, all modules         26 of 30        27 of 30
mutants caught, control logic       19 of 20        19 of 20
lines / branches covered            99.0% / 97.4%   99.0% / 97.4%
decisions compared, workload        2,960           3,493
decisions compared, period_below    993             6,797
simulated time, resets              206 us          240 us
simulated time, all nine runs       4.37 ms         4.41 ms
instructions, all nine runs         13.53e9         14.26e9 (+5.4%)
=================================== =============== ===============

5. Still weak
=============

Mutant 19 survives, because the interface does not say whether a
decision moved out of a ring in the first two clk_core cycles of a
read-side reset is lost. The equivalence of mutants 10, 17 and 98 rests
on reading the RTL and on identical port traces, not on a proof. The
history follower takes its two-cycle offsets from the RTL, because the
specification does not give them. The literal 4-cycle feedback limit is
met only by a build with 8 lanes. With 4 lanes one symbol at full rate is
8 cycles, and the block's figure is 8.00.
