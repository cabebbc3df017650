=====================================================
r37: wrong decisions after runs of equal symbols
=====================================================

The interface stated that decisions stay right after runs of up to 28
equal symbols at the reset gains, and after runs of up to 256 at KF = 8.
Cases with runs of 17 to 28 placed at random in random data left wrong
decisions, so the figures were bounds that the few tries of run r34 (one
run a channel, 536 channel runs of 8 to 28) could not refute.
The frequency loop uses no decisions, and where the word has already
wandered with the data a shorter run is enough, so the outcome is a rate
that grows with the run length. This run measures that rate and writes
it into the interface, section 2. It was made on 2026-12-24 in the
working checkout, with the test, script and make targets of commit
``371351f``.

1. What was run
===============

``make measure-rate MEASURE_JOBS=14`` runs the new measurement test
``run_rate``, which ``tests/cases/loop_measurements.patch`` adds to a
copy of the locked testbench, on release 1.x's RTL (LANES = 4) and the
derivative's (LANES = 8): 1,700 simulations, 8 minutes on 14 cores.
Eight channels in turn at the accepted rate, period 4.000 samples,
envelope 2,000, noise 40 LSB rms on each of I and Q, every word applied
to the NCO, the right start phase. Each channel sends 30,000 symbols: 300
random ones, then a run of exactly its length (the symbols on either side
differ from it) after every 150 to 500 random symbols. Each simulation
gives the eight channels the lengths 0 to 28 by 4, 32 to 88 by 8, or 96
to 320 by 32; length 0 places no run and measures random data alone over
the same stretches. Seeds 1 to 350 for the short lengths at KF = 6,
seeds 1 to 100 for the others and for all three lists at KF = 8
(LOOP_GAIN 0x828).

A run's window is from its first symbol up to the next run. Its
decisions are compared at one alignment, the first block's or the one
that the previous window ended at. A window whose last 100 decisions fit
another alignment within 8 symbols by 20 wrong decisions fewer holds a
slip, and the next window takes that alignment. ``scripts/run_rate.py``
adds the windows up per loop gain, length and level, and refuses a run
that exited with an error, a log without its header, a channel line or
``BENCH PASS``, a line that it cannot read, or a channel whose listed
runs with wrong decisions differ from its count.

2. Results
==========

The script's table, cut to the release 1.x column and rounded (each
cell: runs followed by a wrong decision, of the runs placed). The
derivative's shares differ by 0.27 points at most, and no run at either
level was followed by a slip.

====== ============================ ============================
length KF = 6                       KF = 8
====== ============================ ============================
none   3 of 31,925 (0.01%)          0 of 9,137
4      0 of 31,646                  0 of 9,051
8      5 of 31,239 (0.02%)          0 of 8,943
12     5 of 30,943 (0.02%)          0 of 8,795
16     29 of 30,586 (0.09%)         0 of 8,721
20     57 of 30,217 (0.19%)         0 of 8,621
24     187 of 29,832 (0.63%)        0 of 8,506
28     443 of 29,390 (1.51%)        0 of 8,399
32     281 of 8,374 (3.36%)         0 of 8,349
40     753 of 8,109 (9.29%)         0 of 8,147
48     1,598 of 7,977 (20.03%)      0 of 7,990
56     2,488 of 7,789 (31.94%)      12 of 7,804 (0.15%)
64     3,213 of 7,655 (41.97%)      32 of 7,632 (0.42%)
72     3,802 of 7,474 (50.87%)      97 of 7,454 (1.30%)
80     4,166 of 7,361 (56.60%)      225 of 7,361 (3.06%)
88     4,455 of 7,180 (62.05%)      323 of 7,176 (4.50%)
96     4,815 of 7,065 (68.15%)      502 of 7,067 (7.10%)
128    6,073 of 6,557 (92.62%)      1,208 of 6,573 (18.38%)
160    6,118 of 6,118 (100%)        1,988 of 6,111 (32.53%)
192    5,735 of 5,735 (100%)        2,517 of 5,730 (43.93%)
224    5,384 of 5,384 (100%)        2,865 of 5,393 (53.12%)
256    5,087 of 5,087 (100%)        3,105 of 5,094 (60.95%)
288    4,828 of 4,828 (100%)        3,340 of 4,816 (69.35%)
320    4,578 of 4,578 (100%)        3,372 of 4,581 (73.61%)
====== ============================ ============================

* The share rises smoothly with the length from about 12 symbols at KF =
  6 and from about 56 at KF = 8. There is no length below which none
  went wrong at KF = 6 apart from 4, and random data alone goes wrong in
  about one stretch in 10,000.
* Runs of 28 followed by wrong decisions fall evenly over the 30,000
  symbols (30 to 57 in each tenth, release 1.x), so the rate does not
  depend on how long the channel has run.
* The interface, section 2, now gives this table in short, and the
  README's weakness follows it.

3. Checks refusing a case
=========================

``make measure-rate-fails``:

* ``+test=run_rate +early=2.0 +rate_amplitude=750 +noise=5`` (half a
  symbol off at an envelope where the timing loop keeps slipping): the
  history overflows and the test fails, ``run rate: 10 symbols dropped at
  a full history``.
* The table script on two short runs passes, and after
  ``tests/cases/run_rate_line_cut.sed`` removes channel 5's line from the
  derivative's log it fails: ``channels reported [0, 1, 2, 3, 4, 6, 7],
  8 expected``.

The single-run test ``equal_runs`` keeps its check, now only where
``+equal_longest`` names a bound, since the interface gives none; with
``+equal_longest=64`` on seed 1 it still fails (6 wrong after the run of
64). ``make measure-runs`` passed, 12 runs at each level.

4. Not checked
==============

* The first form of the test judged the alignment once, on the last 100
  decisions of each channel, and took a burst of wrong decisions there
  after a long run for a slip (138 of 1,700 simulations failed so, at
  lengths of 88 or more; seed 10's, the one compared, had the same wrong
  counts as under the window rule). That sweep was discarded, and the
  window rule above finds no slip in any run.
* One spacing of runs was measured (150 to 500 random symbols). Runs
  farther apart, or at other levels, noise, periods or frequency
  offsets, were not.
* The issue's cases found 3 runs with wrong decisions of about 3,000 at
  lengths of 8 to 28, fewer than this table gives for that mix (about
  10); the difference was not taken apart.
* The share counts wrong decisions up to the next run, so a burst after
  a long run that lasts past the next run is counted again there.
