=================================================
r34: the loops' pull-in and runs of equal symbols
=================================================

Two facts about the loops that the documents lacked were measured on
2026-12-23 with the measurement tests ``pullin`` and ``equal_runs`` in
the simulator, which ``tests/cases/loop_measurements.patch`` adds to a
copy of the testbench (the testbench itself is locked), on release 1.x's RTL
(LANES = 4, ``design.json``) and the derivative's
(``designs/fleurance_msd_x8.json``), and written into the interface,
section 2. Every run is at the reset value of LOOP_GAIN (KF 6, KP 2, KI
8) unless it says otherwise, at a period of 4.000 samples, eight
channels in turn at full load. All runs were held to four cores
(``taskset -c 0-3``), at most three or four simulators at once.

1. What was run
===============

* ``make measure-pullin`` and ``make measure-runs``, 14 and 12 runs a
  level, 29 s and 18 s for both levels. Both passed, with the tests
  then in the testbench itself. The patch carries the same tests
  (checked byte for byte against that testbench), and both targets
  passed again from it (23 s and 16 s).
* Sweeps of the same tests on release 1.x's RTL, four simulators at
  once, to find the bounds (about 7,600 channel runs of ``pullin`` and
  3,100 of ``equal_runs``):

  - ``+test=pullin +early=E +amplitude_first=A +amplitude_step=S``:
    E from 0.0 to 3.9 samples in steps of 0.1, amplitudes 900 to 1,250
    by 50 and 1,300 to 2,000 by 100, seeds 1 to 3, 10,000 symbols; E
    from 2.00 to 2.80 by 0.05, amplitudes 1,400 to 2,045, seeds 11 to
    16; E from 2.20 to 2.70 by 0.05, amplitudes 1,300 to 1,850, seeds
    21 to 26; E from 0.0 to 3.9 by 0.1, amplitudes 300 to 875, seeds 1
    and 2; E of 0, 1.0, 2.0, 2.4 and 3.0, amplitudes 300 to 875, seeds 1
    to 4, ``+pullin_symbols=20000``; E from 1.25 to 2.75 by 0.25,
    seeds 1 to 6; the default list at E of 0, 1.0, 1.5, 2.0, 2.5 and
    3.0.
  - ``+test=equal_runs +run_first=F +run_step=S``: runs of 8 to 64 by
    8 (seeds 1 to 8, both levels), 40 to 68 by 4 (seeds 1 to 32), 16 to
    44 by 4 (seeds 101 to 164), 26 to 40 by 2 (seeds 201 to 328), no run
    (``+run_first=0 +run_step=0``, seeds 401 to 464), and the default
    list (seeds 1 to 24, and 1 to 8 with ``+nco_words=0``, 1 to 4 with
    ``+loop_gain=828``).

  The sweeps ran on the bench before its last changes, which touch only
  its report (the timing's drift, the wording of the right-phase check);
  two of them run again on the final form of the tests gave the same
  lines.
* The design files' testbench runs at both levels (10 and 12 runs)
  passed with the tests in the bench, and a Verilator build of it runs ``loops``,
  ``workload``, ``pullin`` and ``equal_runs`` to the same figures.

``+early=E`` starts symbol 0 E samples ahead of a fresh interpolator's
first output: 0 is the right phase and 2.0 half a symbol. The amplitude
is the envelope on ``smp_i`` and ``smp_q`` (full scale 2,047). A channel
is pulled in from the symbol after its last wrong decision, each block of
100 judged at its best alignment within 8 symbols.

2. Pull-in of the timing loop
=============================

Noise 5 LSB rms. The symbol from which every decision is right, the
largest over the channel runs; "never" is a run that ended first.

========== ======================= ============================ ==============================
amplitude  right phase (E = 0)     E = 2.0 (half a symbol)      any phase, sweeps and targets
========== ======================= ============================ ==============================
25 to 300  0 wrong (20,000 from    never in 20,000              300: never from E 1.4 to 2.5
           300)
500        0 wrong                 17,763 to 19,894 of 20,000,  19,894
                                   never in 7,500
700        0 wrong                 4,375 to 5,156               8,164 (E 2.4)
725, 750   0 wrong                 slipping in 10 of 12 runs of as E = 2.0 from E 1.6 to 2.3
                                   20,000
900        0 wrong                 347 to 452, once 2,440       5,474 (E 2.4)
1,100      0 wrong                 234 to 329                   1,931 (E 2.4)
1,300      0 wrong                 127 to 198                   929
1,400      0 wrong                 108 to 168                   803
1,500      0 wrong                 82 to 142                    629
1,700      0 wrong                 56 to 107                    429
2,000      0 wrong                 32 to 65                     122
2,047      0 wrong                 42 to 45                     76
========== ======================= ============================ ==============================

* From starts within about a quarter symbol of the right phase (E from
  -0.6 to 1.3 at every amplitude) no decision was wrong; the slow starts
  are E from 1.4 to 3.3, the slowest about 2.4 samples, not 2.0. From
  E 2.4 to 2.9 the first hundreds of decisions can be right and a burst
  of wrong ones come a thousand symbols later, while the timing swings
  by one to three samples before it settles.
* At 725 to 775, from E 1.6 to 2.3, the loop kept slipping: in the
  make target's runs of 20,000 symbols the timing moved 25 to 33 samples
  in the last 5,000 (a symbol every 600 to 800), and 12 to 24 samples
  over runs of 7,500. The channel then
  forms symbols faster than one in 4 samples and its history overflows
  (11 to 16 symbols dropped, as the bench's model predicts).
* Both levels give the same figures within a few percent (the derivative
  applies its words a few cycles earlier, which moves the NCO).

The figures reported before this run are corrected: at 900 from half a
symbol the decisions were right from 347 to 452 (once 2,440), at 700
from 4,375 to 5,156, at 500 never within 7,500 (about 5% wrong at the
end), and from the slowest phase 1,100 needs up to 1,931 symbols. Stated: 1,400 to 2,047, within 1,000 symbols, from any phase.

3. Runs of equal symbols
========================

Amplitude 2,000, noise 40 LSB rms, right phase, 300 random symbols, the
run, then random symbols; release 1.x's RTL, words applied, KF = 6.

=========== ============ ===================== =========================
run         tries with   wrong after the run   last wrong, symbols after
            wrong
=========== ============ ===================== =========================
none        2 of 512     1 and 2               410 and 2,292
8 to 28     0 of 536     0                     none
30 to 44    9 of 1,128   1 to 5                1 to 769
48 to 60    7 of 144     1 to 2                1 to 164
64          15 of 64     1 to 12               1 to 229
128         24 of 24     8 to 73               52 to 387
256         24 of 24     84 to 138 (35 to 51   296 to 580
                         in the run)
512 to 5000 96 of 96     140 to 251            478 to 1,092
=========== ============ ===================== =========================

* No run slipped the symbol count with the words applied (96 runs of
  512 or more). With ``+nco_words=0`` (8 seeds) no decision was wrong
  after any run, the word reached its clamp (131,072) on runs of 2,048
  or more, and one run of 5,000 of 8 slipped a symbol.
* At KF = 8 (``+loop_gain=828``, 4 seeds) runs of up to 256 left none
  wrong; after 512, 109 to 133 wrong over 635 to 899 symbols; after
  5,000, 788 to 812 wrong and still wrong at the end, 2,500 symbols
  later.
* The run of 30 and the two cases without a run were not the run's: the
  word had wandered with the random data to 4,090 to 4,521 and the
  longest run before the wrong decision was 7 to 10 symbols.

The figures reported before this run are corrected: 64 equal symbols
leave wrong decisions in a quarter of the runs; after 128, 8 to 27 of
the next 100 are wrong and errors last up to 387 symbols; after 512 to
5,000 they last 478 to 1,092 symbols; no slip was seen with the words
applied. Stated: runs of up to 28.

4. The checks refusing a case
=============================

Each bound fails the test where it is broken, at both levels:

* ``+test=pullin +seed=1 +early=2.4 +amplitude_first=1000
  +amplitude_step=50 +pullin_level=1000``: 5 failed checks, amplitude
  1,000 right from symbol 2,567, 1,050 from 2,632, 1,100 from 1,813,
  1,200 from 1,142 and 1,250 from 1,040 against symbol 1,000.
* ``+test=pullin +seed=1 +early=0 +noise=300``: the right-phase check,
  2 failed checks (amplitude 300: 385 wrong, 500: 9; the derivative 400
  and 18).
* ``+test=equal_runs +seed=1 +equal_longest=64``: 1 failed check, the
  run of 64 with 6 wrong decisions after it (the derivative 7).

5. Not checked
==============

* Random data alone made a few wrong decisions in 2 of 512 channel
  runs of 2,800 symbols at amplitude 2,000 and noise 40 (the word at
  about 4,100 to 4,300), so "decisions stay right after runs of up to
  28" holds for the tries made, not as a bound on the error rate. The
  wander of the word with random data at KF = 6 is not in the
  documents.
* The pull-in was measured at a period of 4.000, no frequency offset and
  noise 5 only; at other periods, offsets and noise levels it is not
  measured. Pull-in after 20,000 symbols is not measured.
* The cause of the slipping state at 725 to 775 (the integrator's dead
  zone, ``rsh(e, KI)`` = 0 while ``|e|`` is below 128, is the likely
  one) was not taken apart.
* The make targets run a few seeds; the bounds rest on the sweeps, which
  ran on release 1.x's RTL only.
