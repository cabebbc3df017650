=================================================
r20: the derivative's testbench, pipes and queues
=================================================

The derivative's two issue pipes, its fetch arbitration and both queues
were barely reached by the nine runs that it shares with release 1.x.
The testbench (commit b57e4fd) now predicts every frequency word of a
followed channel to the cycle at eight lanes, and the derivative's list
gains the run ``pipes``, which loads both pipes and the fetch ports and
clears channels with symbols in both queues. At four lanes the run finds
one issue pipe, prints that its cases are skipped and runs one channel at
full load. The sign-off command's function checks were then run at both
lane counts, and ``make measure-queues`` (commit a53935a, which takes the
runs from the derivative's JSON) gave the probe figures.

1. Checks and cases
===================

The checks that the new cases reach are listed in the following table.

==================== ================================================== ===================
check                case                                               run
==================== ================================================== ===================
word timing          each word leaves ten cycles after the issue of its  every run at 8 lanes
                     symbol's fourth output, or one cycle after the      while the rings are
                     word before it, and the run fails if more than      followed
                     four words are held or a word waits more than
                     four cycles
fetch contention     one channel over the rate fills its ring, and the   pipes (channels 0
                     other seven take samples in bursts for one ring     and 7 full, both
                     at a time, so that they contend with it for the     directions)
                     fetch port and with each other for the pipes.
                     Cycles without a sample carry the full channel's
                     number. STATUS must hold the predicted flags.
clears in flight     a channel with a deep backlog is disabled and       pipes (six channels)
                     enabled again, so that its clear meets symbols
                     between and inside both queues (design review V6)
hold between words   frq_channel and frq_word keep the last word's       every run (existing
                     values while frq_valid is low                       check)
==================== ================================================== ===================

The word timing check tells the waiting order and the fetch tie-break
from other rules. With the testbench's follower changed to serve the
channels in fixed channel order, or to give fetch ties to the higher
channel, the run ``pipes`` failed on the block and ``period_below``
passed:

.. code-block:: text

   fixed order:   BENCH FAIL 40464848 ns: channel 1 symbol 0: frequency word in cycle 3642, the front end and the queues give symbol 0 in cycle 3641
   tie to higher: BENCH FAIL 40264832 ns: channel 0 symbol 854: frequency word in cycle 3624, the front end and the queues give symbol 854 in cycle 3627

The first runs of ``pipes`` failed on the hold check, after a clear had
cancelled a word that sat in the tracking unit's output register:

.. code-block:: text

   BENCH FAIL 1180122680 ns: frq_channel 2 and frq_word 00032 between words, expected 2 and 00058

*Fleurance-MSD interface*, section 3, requires both outputs to hold the
last word's values between words. The derivative's west interface has
loaded them only with a valid word since commit 488f91f, and ``pipes``
at seeds 1 to 3 and ``workload`` then passed.

2. Probes
=========

The probe figures of the nine runs before the change and of the ten
runs after it are shown in the following table. Both queues gave the
same figures for two entries in one cycle and for the largest depth.
The last column counts the entries that arrived in their channel's clear
cycle (history write queue and frequency-word queue), which the probe
did not count before the change. The before figures come from the
target's earlier form, which ran release 1.x's nine runs, so ``pipes``
has none (n/r).

================ ======== ======== ======== ======== ======== ======== ============
run              pipe 1   pipe 1   two in   two in   depth    depth    entries in a
                 before   after    a cycle, a cycle, before   after    clear cycle,
                                   before   after                      after
================ ======== ======== ======== ======== ======== ======== ============
workload         20       20       0        0        0        0        0 and 0
single           0        0        0        0        0        0        0 and 0
period_below     258      258      7        7        1        1        0 and 0
soft_overflow    6        6        0        0        0        0        0 and 0
registers        60       60       0        0        0        0        0 and 0
resets           13       13       0        0        0        0        0 and 0
sparse           3        3        0        0        0        0        0 and 0
mixed, seed 1    6        6        0        0        0        0        0 and 0
mixed, seed 2    6        6        0        0        0        0        0 and 0
pipes            n/r      1,265    n/r      118      n/r      2        0 and 3
================ ======== ======== ======== ======== ======== ======== ============

The ``pipes`` run printed the following lines in the sign-off command's
bench check:

.. code-block:: text

   pipes: 94907 and 1265 outputs followed, both busy in 1265 cycles, a third request waiting in 220
   word queue: 24022 words timed, 118 entering beside another, at most 2 held, longest wait 2 cycles

3. Function checks
==================

Both levels were checked one after the other with the sign-off command:

.. code-block:: text

   make function THREADS=4 FUNCTION_OUT=build/tb_work/release_fn
   make LEVEL=x8 function THREADS=4 FUNCTION_OUT=build/tb_work/x8_fn2

The results are shown in the following table. Simulation time is the
sum over the runs as the bench check measures it.

=============================== ================ ==================
figure                          release 1.x      derivative
=============================== ================ ==================
bench                           15 of 15 items   16 of 16 items
runs, simulation time           9, 5.5 s         10, 9.5 s
lines covered                   99.00%           99.31%
branches covered                97.36%           97.98%
mutants caught, all modules     27 of 30         25 of 30 (bar 26)
mutants caught, control logic   19 of 20         19 of 20
survivors                       10, 17, 19, 98   10, 12, 19, 21, 28,
                                                 99 (control)
largest word latency            16 cycles        15 cycles
=============================== ================ ==================

Release 1.x's mutant and coverage figures equal those of run r09. The derivative's mutant
check ends OPEN with its row in ``signoff/pending``. Mutants 16 and 17
were set aside by rule and 7 was proved equivalent. The mutant check
read the RTL only after commit cdb4686, because the assertion flags of
commits 3ccddaa and a8c748a stopped its elaboration before.

4. Survivors of the derivative
==============================

No input at the ports shows any of the six survivors, for the reasons
given in the following table. Mutants 12, 19, 21 and 99 are those of
shared files and have the same reasons as in release 1.x (run r09).

====== ===================================================================
mutant reason
====== ===================================================================
10     interp0_phase is never reset, and it is loaded before pipe 0's
       valid flag rises.
12     lanes_busy stuck at 1 gives G3 and G4 clock edges while idle, and
       every register there holds when idle.
19     Without a reset of gate_enable, only the clock edges of the gated
       regions during the core reset change, and their flops reset
       asynchronously.
21     The FIFO's clk_core side is released two cycles early on
       ``rst_fs_n``. A decision that leaves a ring in those cycles is in
       transit, and the interface allows it to be lost or kept.
28     Ring 1 is written whenever the presented channel's write index is
       odd, so a dropped or absent sample overwrites the odd sample at a
       full ring's read pointer. That sample is read only if the prefetch
       has not fetched it yet.
99     The acknowledge synchronizer without a reset can capture the
       request fields one clk_cfg edge late in a register-port reset, and
       the edge that raises the next request captures them again.
====== ===================================================================

Mutant 28 changes an output only if a channel's ring holds 64 samples
while its read pointer stands on an odd sample that is not yet fetched.
Ring 1 serves the asking channel nearest its read pointer (section 15.3
of the specification), so the full channel's sample must lose to nearer
requests of other channels in every cycle since it came within four of
the read pointer. The full channel meanwhile issues the samples before
it, and each such request needs a sample that another channel took in a
cycle in which the full channel took none. A search over arrival orders
in a cycle model of section 15.3 (the testbench's follower rules, about
four million states from a full ring, kept in the build folder only)
found that state at a backlog of 59 at most, and the ``pipes`` run
reached 54 (the testbench's follower with a counter added, seed 1). This
is a search, not a proof.

5. Not checked
==============

Neither queue held more than two entries, and no word waited more than
two cycles. Four entries need eight channels ending their symbols two
per cycle for four cycles, and a channel's symbol ends with its fourth
output. The port brings one sample per cycle and the two pipes issue
each output as soon as its samples are usable, so symbols end together
only after fetch or pipe contention, and the bursts of ``pipes`` made two
symbols end together at most. The word timing check would fail at a fifth
entry or a fifth cycle of wait.

A word that a clear cancels but that still left the west port before
``cfg_ack`` returned to the testbench would be taken as the old
session's next word, because the testbench closes a session when the
enable write is acknowledged. Three entries of the frequency-word queue
arrived in their channel's clear cycle in ``pipes``, and a word of
theirs sent in that window would have passed.

The ``pipes`` run does not check the word latency, because its cases are
above the accepted rate. The mutant bar of 26 of 30 over all modules is
not met.
