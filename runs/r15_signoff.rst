===========================================
r15: release 1.1 sign-off from a checkout
===========================================

``make signoff THREADS=4 CAPTURE_SIGNOFF_FLAGS=--record`` ran on a fresh
clone of commit 2da3794 with an empty build folder. It built the release
1.0 block from synthesis through the ECO stage and the GDS, wrote the
capture figures of that database (``make capture-before``), applied the
capture ECO to a copy of it and merged the ECO's GDS, ran the sign-off
command on both configurations side by side, and then the project's own
checks on both layouts, in 99 minutes on a machine shared with other
runs. The verdicts and the own checks' summaries are below.

.. code-block:: text

   SIGNOFF PASS fleurance_msd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   SIGNOFF OPEN fleurance_msd_capture (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
   OPEN  frozen       0 of 1 items passed
         error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  slack        72 of 72 items passed
   PASS  clocks       21 of 21 items passed
   PASS  crossings    13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   clock report: pass                                  (release 1.0 layout)
   scan_shift: pass, 8 chains, 7876 flops              (release 1.0 layout)
   reset_x: pass
   PASS  utilization            46.28% of 2668 x 1779 um core, target 46% +-1
   clock report: pass                                  (capture ECO layout)
   scan_shift: pass, 8 chains, 7876 flops              (capture ECO layout)
   PASS  utilization            46.28% of 2668 x 1779 um core, target 46% +-1
   capture-unchanged: pass, build/capture/eco/fleurance_msd.def is the released DEF byte for byte

The release 1.0 configuration compared its figures with those that run
r12 recorded, and all 21 held. The capture configuration's figures were
recorded with ``--record`` under its own name in runs/signoff.csv, so
its record check compared nothing in this run. A run of the same target
on the commit before (f87f6d0) was stopped once its capture run had
shown the frozen error; the pending row and the stand-in check were
added in 2da3794.

1. Capture ECO
==============

The capture ECO found no endpoint under its margins (hold +0.05 ns, setup
0) in any of the six scenes and wrote the released database unchanged,
as in run r14. The sign-off command's frozen check stops on a final DEF
that is its start byte for byte, so it could not give its figures; the
item stands in ``signoff/pending`` with a reason that starts with
'tool:', and ``make capture-unchanged`` stands in for it. That check
passes only if the ECO's DEF equals the released DEF byte for byte, and
``make capture-unchanged-fails`` shows it refusing a released DEF with
one register resized. Cells added, resized, moved and removed: none,
by that identity.

2. Figures
==========

The slack of both configurations is shown in the following table (ns;
setup includes recovery, hold includes removal). The release 1.0
configuration gave the same figures for func and shift.

============ ========= ========= ========= ========= ========= =========
mode         setup ss  setup tt  setup ff  hold ss   hold tt   hold ff
============ ========= ========= ========= ========= ========= =========
func         +0.504    +1.943    +2.518    +0.477    +0.199    +0.100
shift        +9.903    +14.287   +16.093   +0.406    +0.161    +0.092
capture      +9.903    +14.287   +16.093   +0.406    +0.161    +0.092
============ ========= ========= ========= ========= ========= =========

The clocks check gave clock-pin slew of 116.7 ps at tt in every mode, and
the port skew of the following table (ns, largest distance of a port
register from its clock's mean arrival, with the check's limit).

============ ============== ======== ======== ======== =====
mode         clock          ss       tt       ff       limit
============ ============== ======== ======== ======== =====
func         clk_core       0.445    0.254    0.160    0.5
func         clk_fs         0.027    0.016    0.011    0.6
func         clk_cfg        0.060    0.036    0.025    1.2
shift        scan_clk       0.616    0.429    0.324    1.2
capture      scan_clk       0.616    0.429    0.324    1.2
============ ============== ======== ======== ======== =====

The other main figures equal run r12's: 82,884 placed cells of 794,565
um2, 55,964 synthesized cells, a die of 4.841 mm2 at 1.493, 46.28%
utilization, 124.9 mW on the workload (SRAMs estimated), DRC clean, LVS
11 of 11, and the clock report's insertion, skew and enable figures
(interface region 1.346 ns at ss, gated regions 2.621 to 3.364 ns, skew
0.169 to 0.550 ns, enables at least +7.60 ns setup and +0.44 ns hold).

3. Hand-off
===========

``make handoff`` then ran in the same build folder and wrote the views
from the capture ECO's database (``build/capture/eco/fleurance_msd.odb``)
to ``build/capture/handoff``: the abstract, a Liberty model and a SPEF at
each of the three corners (one session a corner), the netlists with and
without supply pins, ``fleurance_msd_func.sdc``,
``fleurance_msd_shift.sdc`` and ``fleurance_msd_capture.sdc``, the
database, the GDS and the clock report. The capture SDC differs from the
shift SDC only in the case analysis of ``scan_en``.

The handoff check passed at each corner (the abstract and the model
agree, 163 signal pins on the die edge, 130 supply shapes on met5), and
the clock report on the ECO's database with the views' parasitics
passed. ``make compare-views`` in the same folder timed the block and
each model on the same ports: with the block's 5% derates applied at the
top, every arc of the models lay within 6 ps of the block at all three
corners, as in run r08, and the clock-to-output arcs without the derate
differed by up to 229 ps at ss.
