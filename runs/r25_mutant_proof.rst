============================================
r25: the derivative's mutant proof, patience
============================================

The sign-off command replaces a mutant that its proof shows to change no
output, and keeps one whose proof is still undecided as a survivor. On
the derivative the proof had not decided any of the six survivors
(runs r18, r20, r24), so the configuration was given ``patience = 10``
(commit 1365e5d), which the command's help describes as a multiplier of
every tool's time-out. The mutant check was then run alone on the
derivative's RTL with the testbench of commit b57e4fd. No bar, draw,
seed or design file changed.

1. Runs
=======

The check was run at three values of patience, each on its own output
folder, from commit 1365e5d. The two copies of the configuration with
another value differed from the committed one only in that key and in
a ``name`` line that kept the design's name.

.. code-block:: text

   signoff run signoff/fleurance_msd_x8.toml --only mutants --out build/signoff/x8_mutants_p10 -j 8
   signoff run build/exp/x8_p1.toml   --only mutants --out build/signoff/exp_p1   -j 3
   signoff run build/exp/x8_p100.toml --only mutants --out build/signoff/exp_p100 -j 3

The results are shown in the following table.

========= ======== ================ ================= ========================
patience  time     all modules      control logic     survivors
========= ======== ================ ================= ========================
1         498 s    25 of 30 (bar    19 of 20 (bar     10, 12, 19, 21, 28, 99
                   26)              14)
10        272 s    25 of 30         19 of 20          10, 12, 19, 21, 28, 99
100       500 s    25 of 30         19 of 20          10, 12, 19, 21, 28, 99
========= ======== ================ ================= ========================

At every value mutant 7 (``track_frq_word`` never reset) was proved to
change no output and was replaced, 16 and 17 were set aside by rule, and
their three replacing draws (30, 31 and 32) were caught. The check ends
as follows at patience 10.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 272 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent, 2 set aside)
         pass control: 95 % (at least 70), 19 of 20 caught (0 others
         proved equivalent)

2. The proof's time limit
=========================

The command logs each proof's command line beside its log. At patience
1, 10 and 100 the lines are the same: each survivor's equivalence proof
runs under a CPU limit of 20 s, and the analysis that can set a
survivor aside under 26 s. Patience does not reach either limit, so no
value of the key gives the proof more time on this design. The logs of
the six proofs are empty, because each was stopped at the limit before
it printed a result.

To learn what the limit hides, the proof inputs that the command wrote
for the six survivors were copied while the check ran (output folder
``build/signoff/exp_grab``, commit 1365e5d) and each proof's logged
command was repeated with a CPU limit of 1,500 s. This is a diagnosis of
the limit and stands in for no check. The outcomes are shown in the
following table.

======= ======================================== ========= ===================================
mutant  change                                   CPU time  outcome
======= ======================================== ========= ===================================
10      ``interp0_phase`` never reset            1,500 s   stopped at the limit, undecided
12      ``lanes_busy`` stuck at 1                83 s      differs at an output in cycle 1
19      ``gate_enable`` never reset              83 s      differs at an output in cycle 0
21      FIFO write side's reset copy bypassed    1,500 s   stopped at the limit, undecided
28      ring 1 write enable stuck at 1           88 s      differs at an output in cycle 3
99      acknowledge synchronizer never reset     1,500 s   stopped at the limit, undecided
======= ======================================== ========= ===================================

The proof asks whether a mutant changes an output under any inputs from
a start of zeros. Given the time, it keeps 12, 19 and 28 as survivors
rather than replacing them, because it finds each changing an output
within four cycles of that start. A start of zeros is not the state
after reset, and the testbench judges no output before reset has acted,
so these counterexamples give no test. Run r20 gives each survivor's
cause at the ports.

3. Outcome
==========

The mutant bar of the derivative stays unmet at 25 of 30 against 26.
This was the third attempt after runs r18 and r20. The testbench of
commit 6c7f063 gives the same figures and survivors (run r26). The row
``fleurance_msd_x8:mutants`` stays in the pending list with this figure
and each survivor's cause. Patience stays at 10 in the configuration.
The proof's fixed limit does not decide the bar, because three of the
six survivors are decided as changing an output once the proof has the
time, and the other three stay undecided after 75 times the limit.

Not checked: whether the three undecided proofs decide with more than
1,500 s of CPU time.
