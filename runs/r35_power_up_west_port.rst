======================================================
r35: the derivative's gate-level miss from one start
======================================================

The derivative's final netlist failed every gate-level run of run r33
from random start seed 1. This run found the cause on 2026-12-23 in
the working checkout, on the release 2.1 layout rebuilt from commit
467cd9f (``make LEVEL=x8 THREADS=8 gds``, 8.5 minutes), and left the
item pending. Release 1.4 was not run again.

1. The miss repeated
====================

``signoff run signoff/fleurance_msd_x8.toml --only gatesim`` repeated
run r33's result on the rebuilt layout:

.. code-block:: text

   fail final/test=single,seed=1: fails from seed1: BENCH FAIL 6056 ns: frequency word 129232 on channel 0 outside any session
   FAIL  gatesim      12 of 24 items passed

Every one of the twelve runs fails from that start at the same time.

2. Cause
========

The run's simulator build command, which the sign-off command writes
beside its log, was repeated in the build folder with a VCD dump of the
block added, and the trace was read beside the flattened netlist:

=========================== ============ ===================== =================
signal                      start value  first clk_core edge   second edge
                                         (5.556 ns)            (16.668 ns)
=========================== ============ ===================== =================
``u_core_reset`` output     1            0 (core reset acts)   0
``u_west_if.frq_valid``     1            1                     0
``u_west_if.frq_word``      0x1d1c6      0x1f8d0 (129,232)     0
=========================== ============ ===================== =================

The testbench's time stamp is printed in ps: the word was judged at
6.056 ns, half a nanosecond after the first clk_core edge, not at
6,056 ns. The random start left the core reset synchronizer's second
stage at 1, so the core reset acted at the first edge, and the west
port, which takes the core reset on the clock edge, was cleared at the
second. The interface, section 8, lets a word leave at the first two
edges after ``rst_core_n`` falls. The testbench leaves those two edges
unjudged after a reset only once it is armed; at power-up it judges
the first edge, and the port's start values read as a word of
channel 0 outside any session. The words that follow are the
testbench's own traffic (samples from 683 ns, words from 850 ns), and
the later held-word failures come from the word value 0x1f8d0 that the
testbench took as the last word. The synthesized netlist and the other
starts pass; their start values were not traced. The flop list of the synthesized and the final netlist was
compared: the same 10,811 flops with the same kind of reset in both
(8,626 with an asynchronous clear), and only the five lockup latches
added, so neither scan insertion nor the repairs changed a reset.

3. What was tried
=================

A change to the testbench that left the first two edges of power-up
unjudged made the gate-level runs pass on both netlists from every
start (24 of 24 items, the pending row then unmatched). The testbench
is locked, and the sign-off command's lock check failed on it, so the
change was taken back. A run of the whole sign-off command with that
testbench was stopped once the lock check had failed.

A unit test of the power-up from many random starts was tried and not
kept. The simulator's two-state random start ran out of memory on the
block, in both of its forms, and a Verilator build of the RTL testbench
with the kit's cell models did not finish a run from a random start
within a minute, for a reason not looked into.

4. Result and what is open
==========================

``signoff run signoff/fleurance_msd_x8.toml --only gatesim`` on the
same layout with the locked testbench and the pending row of this run:

.. code-block:: text

   fail final/test=single,seed=1: fails from seed1: BENCH FAIL 6056 ns: frequency word 129232 on channel 0 outside any session ... [open: every run fails on the final netlist from random start seed 1 (runs r33 and r35) because the testbench judges the west port at the first clk_core edge of power-up ...]
   OPEN  gatesim      12 of 24 items passed, 625 s

The item stays pending. Its mend is in the RTL of both levels: a west
port whose ``frq_valid`` is low from the first clk_core edge of
power-up, for example cleared at once by ``rst_core_n`` and released
while the core reset still holds its input at 0, with the reset's
crossing entry, its recovery and removal timing and the core reset
boundary check extended to it, and both levels laid out and signed off
again. That was not done in this run.

``make ci`` was run by hand through ``.ci/run`` in a clean clone at
commit b8cefda with an empty home: it passed in 27 minutes, beside
other runs. Its derivative mutant check drew the survivors 11
(``interp0_phase`` never reset), 13 (``lanes_busy`` stuck at 1), 15
(``coef_gate_open`` held at 1 after a coefficient write), 23 (the
select of the FIFO reset's bypass stuck at 0), 28 and 99, with 16 set
aside and one proved equivalent. The draw has moved since run r25 with
the RTL, so the pending row's reason now names these.

The capture configuration's ``tool:`` row was tried again with the
sign-off command at version 1.6d, in a clone at commit 9ab215a
(``make capture``, then ``--only frozen``): the check still stops with
"frozen.start is the final layout itself", so the row stands.
