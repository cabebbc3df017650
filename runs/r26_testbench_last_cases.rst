=====================================================================
r26: the testbench's last cases, the clear window and the queue depth
=====================================================================

Run r20 left three cases of the shared testbench open: a frequency word
that a clear cancels but that leaves the west port before ``cfg_ack``
returns, release 1.x's west interface at a clear landing on a ready
word, and the depth of the derivative's two queues. The testbench
(commit 6c7f063) now finds the cycle of each clear that meets words
still leaving, clears channels with a backlog in the ``registers`` run,
and replays the densest arrival order of a queue search in a new
``queues`` run of the derivative. The sign-off command's function checks
were then run at both lane counts, and ``make measure-queues`` gave the
probe figures.

1. Clear window
===============

A channel enabled while words of its old session are still to come is
no longer held back during the enable write. Its samples meet the write,
and every sample driven from the request on starts a candidate model of
the new session. The new session's words and decisions keep the
candidates that give them, and the one left marks the clear: the sample
driven in the clear's cycle reaches the west input register after it and
is the new session's first (*Fleurance-MSD interface*, sections 5.3 and
6). An old-session word that leaves the port after that cycle fails.
Words and decisions in the handshake belong to the old session while
they are its next ones, since the old session's outputs come first.

With samples in every cycle of the handshake the clear's cycle is exact.
The ``pipes`` and ``registers`` runs meet their enables so, and no
enable of the other runs found words still to come. In the sign-off
command's bench check every clear was found, and the last old word left
in the clear's own cycle at the latest, as the following lines show.

.. code-block:: text

   pipes, 8 lanes:     enables met by samples: 6, clear cycle found in 6, 17 old-session words in their handshakes, the latest 0 cycles before its clear
   registers, 8 lanes: enables met by samples: 8, clear cycle found in 8, 19 old-session words in their handshakes, the latest 0 cycles before its clear
   registers, 4 lanes: enables met by samples: 8, clear cycle found in 8, 22 old-session words in their handshakes, the latest 0 cycles before its clear

The check was tried on a bad input. A copy of the derivative's tracking
unit in the build folder, not committed, drops the clear from the valid
flag of the word in its output register
(``assign track_frq_valid = word_ready;``), so that a cancelled word
leaves the port. With that copy in place of ``rtl/x8/msd_tracking_x8.sv``
the testbench of commit 1365e5d passed ``pipes`` and ``registers`` in
the simulator, and the new one failed both. The first failing line of
``pipes`` was:

.. code-block:: text

   BENCH FAIL 1102938728 ns: channel 7 session 61: frequency word of symbol 808 in cycle 99234, after the clear in cycle 99233

2. Release 1.x's west interface
===============================

Release 1.x's west interface loads ``frq_channel`` and ``frq_word`` in
every cycle, and ``msd_tracking`` loads its channel and word registers
with every symbol it takes and masks only the valid flag with the clear
(``track_frq_valid = word_ready & ~chan_clear[track_frq_channel]``). The
clear is a one-cycle pulse from the register bank's access sequence,
which runs on its own handshake and is not held off by tracking. A clear
of channel c in the cycle after tracking took a symbol of c therefore
puts the cancelled word's channel and value on the port with
``frq_valid`` low, at four lanes as at eight.

The ``registers`` run now ends with eight clears of channels whose rings
hold 44 samples of backlog at a period of 3.92 samples, each after a
core reset, with the disable and enable writes moved by zero to three
cycles. A probe bound in the build folder counted the clears that landed
on a ready word of their channel: two of eight at release 1.x and six of
eight at the derivative in the simulator. The disable took effect 29
clk_core cycles before the clear at the least. Release 1.x fails the
hold check, and the derivative passes. The sign-off command's bench
check at release 1.x printed:

.. code-block:: text

   BENCH FAIL 736198280 ns: frq_channel 6 and frq_word 00020 between words, expected 6 and 3fffc
   BENCH FAIL 28 failed checks in test registers

The gate-level check ran on release 1.1's synthesized and final
netlists, built from commit 2da3794, and failed the ``registers`` run
on both from every start:

.. code-block:: text

   signoff run signoff/fleurance_msd.toml --only gatesim --out build/gatesim_release -j 4
   OPEN  gatesim      16 of 18 items passed, 418 s
           fail synth/test=registers,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL 736198280 ns: frq_channel 6 and frq_word 00020 between words, expected 6 and 3fffc, ...
           fail final/test=registers,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL 736198280 ns: ...

Release 1.x's RTL is released and frozen. The fault, its condition and
its effect at the port stand in *Fleurance-MSD integration*, section
10.3, and the items that fail through it stand in ``signoff/pending``
for both of release 1.x's configurations: the ``registers`` run of the
bench and of gatesim, and the coverage and mutant checks, which stop
with an error when a run fails.

3. Queue depth
==============

The queue search (``scripts/queue_search.py``, commit 18a0e57) closed
the reachable states of a cycle model of section 15.3 of the
specification over every arrival order and every clear of one channel:
186,624 states, closed after 12 cycles. Clears of two or more channels
in one cycle were sampled (53.4 million moves) and not exhausted. The
model holds the timing step at 0, takes the clock gates as open in time
and gives a clear as its cycle, without the register port's timing.
Every sample is then fetched in the cycle after its write and issued two
cycles later, so pipe 1 is never used, no two symbols end in one cycle,
and both queues stay at a depth of 0. The densest order it gives, eight
channels in turn with three symbols each, is
``tests/cases/queue_depth_pattern.txt``, which the ``queues`` run
replays from a reset with the rings followed. The largest depth found
stays two entries, in the ``pipes`` run, whose timing steps the search
leaves out. The specification's sections 15.5 and 15.6 give it beside
the derived bound of four.

The probe figures of the derivative's runs before and after the change
are shown in the following table. The after figures come from ``make
measure-queues QUEUE_JOBS=2 QUEUE_DIR=build/measure_queues_after``, two
simulators beside a sign-off check.
The before figures come from the target's command line with the
testbench of commit 1365e5d in place, on the same RTL, and equal run
r20's. The last columns count the entries that arrived in their
channel's clear cycle (history write queue and frequency-word queue).

================ ======== ======== ======== ======== ======== ======== ========== ==========
run              pipe 1   pipe 1   two in   two in   depth    depth    in a clear in a clear
                 before   after    a cycle, a cycle, before   after    cycle,     cycle,
                                   before   after                      before     after
================ ======== ======== ======== ======== ======== ======== ========== ==========
workload         20       20       0        0        0        0        0 and 0    0 and 0
single           0        0        0        0        0        0        0 and 0    0 and 0
period_below     258      258      7        7        1        1        0 and 0    0 and 0
soft_overflow    6        6        0        0        0        0        0 and 0    0 and 0
registers        60       61       0        0        0        0        0 and 0    0 and 1
resets           13       13       0        0        0        0        0 and 0    0 and 0
sparse           3        3        0        0        0        0        0 and 0    0 and 0
mixed, seed 1    6        6        0        0        0        0        0 and 0    0 and 0
mixed, seed 2    6        6        0        0        0        0        0 and 0    0 and 0
pipes            1,265    1,265    118      118      2        2        0 and 3    0 and 1
queues           n/r      0        n/r      0        n/r      0        n/r        0 and 0
================ ======== ======== ======== ======== ======== ======== ========== ==========

The ``queues`` run printed the following lines in the sign-off
command's bench check.

.. code-block:: text

   queues: 96 cycles of the pattern replayed
   word queue: 24 words timed, 0 entering beside another, at most 0 held, longest wait 0 cycles

4. Function checks
==================

Both levels were checked one after the other with the sign-off command:

.. code-block:: text

   make function THREADS=4 FUNCTION_OUT=build/fn_release
   make LEVEL=x8 function THREADS=4 FUNCTION_OUT=build/fn_x8

The results are shown in the following table, with run r20's figures
before the change. Simulation time is the sum over the runs as the
bench check measures it, and it moves with the machine's load: the
derivative's ten runs of this testbench before the ``queues`` run read
6.3 s in the same way. The derivative's figures with patience 10 on the
old testbench are those of run r25. The reports are in
``build/fn_release`` and ``build/fn_x8``.

=============================== ================ ================ ================== ==================
figure                          release 1.x,     release 1.x,     derivative,        derivative,
                                before (r20)     after            before (r20)       after
=============================== ================ ================ ================== ==================
bench                           15 of 15 items   14 of 15 items   16 of 16 items     17 of 17 items
runs, simulation time           9, 5.5 s         9, 2.9 s         10, 9.5 s          11, 5.4 s
lines covered                   99.00%           not measured     99.31%             99.31%
branches covered                97.36%           not measured     97.98%             97.98%
mutants caught, all modules     27 of 30         not measured     25 of 30 (bar 26)  25 of 30 (bar 26)
mutants caught, control logic   19 of 20         not measured     19 of 20           19 of 20
survivors                       10, 17, 19, 98   not measured     10, 12, 19, 21,    10, 12, 19, 21,
                                                                  28, 99 (control)   28, 99 (control)
=============================== ================ ================ ================== ==================

The verdict lines were:

.. code-block:: text

   SIGNOFF PARTIAL fleurance_msd (not signed off): 2 passed; open: bench, coverage, mutants; not run: gatesim, ...
   SIGNOFF PARTIAL fleurance_msd_x8 (not signed off): 4 passed; open: mutants; not run: gatesim, ...

The capture configuration, run with ``--only bench,coverage,mutants``
into ``build/fn_capture``, gave the same three items and ended
``SIGNOFF PARTIAL fleurance_msd_capture (not signed off): 0 passed;
open: bench, coverage, mutants``.

At release 1.x the coverage and mutant checks stop with an error,
because the ``registers`` run fails with no mutant on, so neither
figure is measured after the change. Their rows in ``signoff/pending``
keep them open. The derivative's survivors are those of run r20, for the
reasons given there, and no input at the ports reaches them.

5. Not checked
==============

The capture configuration's gate-level check was not run. Its final
netlist comes from the capture ECO's layout, which is release 1.0's
byte for byte (run r15). The derivative's netlists were not run with
the ``queues`` run or the new cases.

No run fills either queue beyond two entries, and the search left the
timing steps out, so the derived depth of four is neither reached nor
ruled out. A session whose samples meet its enable is not compared with
the bits sent, because its first sample is known only from its outputs.
No session of the earlier runs met its enable, so no bit comparison was
given up. Where samples of the channel do not come in every cycle of
the handshake, the clear is bounded by the first sample after it and
not fixed to the cycle.
