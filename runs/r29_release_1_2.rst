======================================
r29: release 1.2 sign-off from a clone
======================================

``make signoff THREADS=7 WEST_SIGNOFF_FLAGS=--record`` ran on a fresh
clone of the release candidate 17622be in ``/work``, beside the locked
limits, with an empty build folder (a link to a folder under
``/var/cache``), from 17:36 to 19:17 on 2026-12-22 (101 minutes).
The machine had 15 cores and 47 GB, under the 64 GB that both levels
need side by side, so the target signed off release 1.2 first and the
derivative after it. Sampled every 30 s, the memory in use on the
machine reached 44.4 GB while release 1.2's run shared it with a
sign-off run of the same layout in the working checkout (run r28, third
run, ``-j 6``, 17:36 to 18:14), and 30.9 GB during the derivative's part,
which shared the machine with a run of the test command (18:27 to 18:44).
The largest single process was not measured.

1. Release 1.2
==============

``make release-check`` passed (68 inputs as in release 1.1). Release
1.0, the capture ECO (release 1.1) and release 1.2's ECO were built from
synthesis in 4.5 minutes (17:36 to 17:40). Release 1.1's routed DEF has the sha256
9e4f3e73..., that of release 1.1, and release 1.2's DEF equals the one
built at 8 threads in the working checkout (run r28) byte for byte.
``scripts/def_nets.py``: 23 nets added, 43 with other pins, 7 rerouted
with the same pins, one of them a clock net. The sign-off command ran on
``signoff/fleurance_msd_west.toml`` with ``--record`` (17:40 to 18:15,
35 minutes). Its last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 2076 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fleurance_msd_west: 30 passed; not applicable: rebuilt, levels,
   faults, record

Every one of the 30 checks passed, the lock check among them (the clone
stood beside the locked limits). The main figures are given in the
following table (ns unless marked).

============================== ==========================================
figure                         run r29
============================== ==========================================
setup func ss / tt / ff        +0.503 / +1.943 / +2.518
hold func ss / tt / ff         +0.477 / +0.199 / +0.100
setup shift and capture        +9.906 / +14.289 / +16.095
ss / tt / ff
hold shift and capture         +0.406 / +0.161 / +0.092
ss / tt / ff
frozen                         23 cells added; 0 removed, resized, moved;
                               73 nets rerouted
bench / gatesim                9 of 9 runs on the RTL (15 of 15 items) /
                               18 of 18 on both netlists
coverage, lines / branches     99.00% / 97.38%
mutants, all / control         27 of 30 / 19 of 20
equiv / rtl                    6 of 6 / 7 of 7 items (793 of 24,075
                               compare points on 20,000 random cycles)
clock-pin slew, tt             116.7 ps
power on the workload (est.)   124.7 mW (SRAMs 53.0)
static IR drop (est.)          0.038% (0.68 mV)
DRC / LVS                      0 violations / 11 of 11 items
synthesized / placed cells     55,068 / 82,907
utilization                    46.28%
============================== ==========================================

The 20 recorded figures equal those that the working checkout's run of
the same layout wrote (run r28, third run), so ``runs/signoff.csv`` in
the clone and in the working checkout agree.

The own checks passed (18:15 to 18:16): the clock report (insertion
2.63 to 3.36 ns in the gated regions and 1.35 ns in the interface region
at ss, skew 0.17 to 0.55 ns, each region within 4 ps of release 1.1's
from the same run), the scan shift through 8 chains of 7,876 flops, the
four-state reset on the 1.2 RTL, the placement check and utilization
46.28%.

2. Derivative
=============

The derivative was built from synthesis to GDS from the same layout
inputs as runs r24 and r27 (18:16 to 18:24), and the sign-off command
ran on it without ``--record`` (18:24 to 19:17, 53 minutes):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1927 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent, 2 set aside)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN fleurance_msd_x8 (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults

The open item is the mutant row of ``signoff/pending``. The count is 29
where run r27 gave 27: the lock check ran and passed, since the clone
stood beside the locked limits, and the record check compared the
recorded figures and passed, since no ``--record`` was given for the
derivative; in run r27 both were not applicable. The figures equal run
r27's: setup func ss / tt / ff +0.364 / +1.951 / +2.528 ns, hold func
+0.473 / +0.234 / +0.129 ns, coverage 99.31% / 97.98%, power 178.0 mW
(est.), 94,595 synthesized and 139,624 placed cells, utilization
46.90%. The own checks passed: the clock report (insertion G1 2.763, G2
3.318, G3 3.231, G4 3.113 ns and IF 1.669 ns at ss, skew 0.423 ns at
most), the scan shift through 8 chains of 10,809 flops, the four-state
reset, the placement check and utilization 46.90%.

3. Release commit
=================

Release 1.2 is commit cc38686. It differs from the candidate 17622be
only by release 1.2's 20 recorded figures in ``runs/signoff.csv``, which
this run wrote with ``--record``: the candidate carried the figures of
the second run of run r28, made on the port-net form of the patch, and
this run's equal those of the third run of run r28 on the same layout as
this one. The test command (``.ci/run`` with an empty HOME) passed on a
clean clone of cc38686 in 1,022 s, beside the derivative's sign-off
run.
