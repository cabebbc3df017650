=====================================
r12: release sign-off from a checkout
=====================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit 9817521 with an empty build folder. It built the block from
synthesis through the ECO stage and the GDS, ran the whole sign-off
command, and then the project's own checks, in 97 minutes on a
machine shared with other runs. The sign-off verdict and the own checks'
summaries are below, with eight of the 29 checks that passed.

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS fleurance_msd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock report: pass
   scan_shift: pass, 8 chains, 7876 flops
   reset_x: pass
   PASS  utilization            46.28% of 2668 x 1779 um core, target 46% +-1

A run of the same target on the commit before (aae13b3, same scripts,
the same final DEF to the byte) failed only the crossings check, on the
pending row that the new chain order had left with nothing under it. The
row was removed in 9817521.

1. Figures
==========

The run's main figures are shown in the following table. They were
written to runs/signoff.csv with ``--record``.

=============================== ==========================================
figure                          value
=============================== ==========================================
setup slack, func, ss / tt / ff +0.504 / +1.943 / +2.518 ns
hold slack, func, ss / tt / ff  +0.477 / +0.199 / +0.100 ns
setup slack, shift, ss          +9.903 ns
hold slack, shift, ff           +0.092 ns
clock-pin slew at tt            116.7 ps (limit 150)
port skew, clk_core, ss         0.445 ns (limit 0.5)
placed cells, cell area         82,884, 794,565 um2
synthesized cells               55,964
die, aspect                     4.841 mm2, 1.493
utilization                     46.28% (cells, diodes, taps and macros)
power on the workload           124.9 mW, of which SRAMs 53.0 mW (est.)
static IR drop, VDD / VSS       0.038% / 0.036% (0.68 / 0.65 mV)
DRC, LVS                        0 markers, 11 of 11 items
mutants caught, all / control   27 of 30 / 19 of 20
coverage, lines / branches      99.0% / 97.4%
=============================== ==========================================

The clock report of the own checks gives the regions' figures of the
following table (ns, without derates, routed database with the ECO
stage's extracted parasitics).

====== ========= ========= ========= ========= ==========
region insertion insertion skew      skew      limit
       ss        ff        ss        ff        ins / skew
====== ========= ========= ========= ========= ==========
IF     1.346     0.513     0.169     0.071     1.8 / 0.6
G1     2.621     0.962     0.236     0.094     3.5 / 0.6
G2     3.277     1.183     0.424     0.175     3.5 / 0.6
G3     3.333     1.197     0.412     0.168     3.5 / 0.6
G4     3.364     1.208     0.550     0.201     3.5 / 0.6
====== ========= ========= ========= ========= ==========

The gate enables close with at least +7.60 ns of setup and +0.44 ns of
hold at both corners, 7,509 of 7,876 flops (95.3%) sit behind the gates,
and every SRAM clock pin lies in its planned region.

2. Notes
========

The ECO stage found nothing under its margins on this layout and wrote
the routed database unchanged. The SRAM figures rest on views at the
typical corner only, with a 10% derate. The static IR drop is fed over
every met5 block pin, so the top's grid comes on top of it. The mutants
that survive are listed in run r09. DRC took 85 minutes of the run. The
record check compares nothing in a run that records its figures, so it
stood as not applicable here; a later ``make signoff`` compares its
figures with the runs/signoff.csv that this run wrote.
