======================================
r31: release 1.3 sign-off from a clone
======================================

``make signoff THREADS=7`` ran on a fresh clone of the release candidate
9ab215a in ``/work``, beside the locked limits, with an empty build
folder (a link to a folder under ``/var/cache``), from 22:51 on
2026-12-22 to 00:25 on 2026-12-23 (94 minutes: 38 for release 1.3, 56 for the derivative). The machine had 15 cores and
47 GB, under the 64 GB that both levels need side by side, so the target
signed off release 1.3 first and the derivative after it. Sampled every
30 s, the memory in use on the machine reached 23.7 GB during
release 1.3's part and 30.3 GB during the derivative's. The
largest single process was not measured. No other run shared the
machine but a 12-second run of the capture ECO's frozen check in the
working checkout (section 3).

1. Release 1.3
==============

``make release-check`` passed (68 inputs as in release 1.1). Release
1.0, the capture ECO (release 1.1), release 1.2's ECO and release 1.3's
spare stage were built from synthesis in 4 minutes (22:52 to 22:56).
The routed DEFs equal their earlier builds byte for byte: release 1.1's
has the sha256 9e4f3e73..., that of release 1.1; release 1.2's
c6a76c7b..., that of the working checkout's build of release 1.2; and
release 1.3's 2c25f44c..., that of run r30 (built there at 7 threads,
and in the test command's run at 4). ``scripts/def_nets.py``: 460 nets
added, none removed or with other pins, 1,301 rerouted with the same
pins, 2 of them clock nets. The sign-off command ran on
``signoff/fleurance_msd_spares.toml`` without ``--record`` (22:56 to
23:28, 32 minutes). Its last lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 340 s
         note: clock_tree: frozen.except allows 230 changes
   PASS  drc          3 of 3 items passed, 1900 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fleurance_msd_spares: 31 passed; not applicable: rebuilt,
   levels, faults

Every one of the 31 checks passed, the lock check and the comparison of
the 20 figures that run r30 recorded among them. All 114 figures of the
report equal run r30's but the RTL simulation's time (3.85 s against
3.72 s); they are given beside release 1.2's in run r30, section 6. The
main ones (ns unless marked):

============================== ==========================================
figure                         run r31
============================== ==========================================
setup func ss / tt / ff        +0.503 / +1.944 / +2.518
hold func ss / tt / ff         +0.477 / +0.200 / +0.100
setup shift and capture        +9.906 / +14.289 / +16.094
hold shift and capture         +0.405 / +0.160 / +0.092
frozen                         4,007 cells added; 0 removed, resized,
                               moved; 1,737 nets rerouted; the except
                               entry matches the 230 spare flops
bench / gatesim                9 of 9 runs on the RTL (15 of 15 items) /
                               18 of 18 on both netlists
coverage, lines / branches     99.00% / 97.38%
mutants, all / control         27 of 30 / 19 of 20
equiv / rtl                    6 of 6 / 7 of 7 items
clock-pin slew, tt             116.7 ps
power on the workload (est.)   124.7 mW (SRAMs 53.0, leakage 0.068)
static IR drop (est.)          0.038% (0.68 mV)
DRC / LVS                      0 violations / 11 of 11 items
synthesized / placed cells     55,068 / 86,914
utilization                    46.94%
============================== ==========================================

The own checks passed (23:28 to 23:29): the clock report (insertion
2.63 to 3.37 ns in the gated regions and 1.35 ns in the interface region
at ss, skew 0.17 to 0.55 ns, each region within 2 ps of release 1.2's
from the same run; 92.6% of 8,106 flops behind the gates with the 230
spare flops counted), the scan shift through 8 chains of 7,876 flops
with the 230 spare flops counted apart, the four-state reset on the 1.2
RTL, the placement check, utilization 46.94% and the spare check (every
item, as in run r30).

2. Derivative
=============

The derivative was built from synthesis to GDS from the same layout
inputs as runs r24, r27 and r29 (23:29 to 23:36), and the sign-off
command ran on it without ``--record`` (23:36 to 00:25, 49 minutes):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1696 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent, 2 set aside)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN fleurance_msd_x8 (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults

The open item is the mutant row of ``signoff/pending``, as in runs r27
and r29. The figures equal run r29's: setup func ss / tt / ff +0.364 /
+1.951 / +2.528 ns, hold func +0.473 / +0.234 / +0.129 ns, coverage
99.31% / 97.98%, power 178.0 mW (est.), 94,595 synthesized and 139,624
placed cells, utilization 46.90%. The own checks passed: the clock
report, the scan shift through 8 chains of 10,809 flops, the four-state
reset, the placement check and utilization 46.90%.

3. Pending rows
===============

``signoff/pending`` is unchanged. Release 1.3 has no row. The capture
ECO's 'tool:' row was tried again during this run in the working
checkout (``signoff run signoff/fleurance_msd_capture.toml --only frozen
-j 2``, 12 s) and stopped as before, with "frozen.start is the final
layout itself"; ``make capture-unchanged`` stands in.

4. Release commit
=================

Release 1.3 is commit 9ab215a, the candidate of this run: release 1.3's
20 figures in ``runs/signoff.csv`` are run r30's, which this run
compared and which held. The test command (``.ci/run`` with an empty
HOME) passed on a clean clone of 9ab215a in 910 s before this run.
Commits after it change documents and run records only.
