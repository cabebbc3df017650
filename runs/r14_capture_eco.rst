=================================
r14: capture timed and the ECO
=================================

Capture (``scan_mode`` at 1, ``scan_en`` at 0) was timed on the release
1.0 database, which is built by the unchanged flow, and the capture ECO
stage was run on a copy of it. ``make capture-before`` and ``make
capture`` run ``eco/capture.tcl`` on a copy of ``build/flow/eco`` (the
routed database and its extracted parasitics) with the functional, shift
and capture scenes side by side; the first writes the figures only, the
second repairs what misses its margins (hold +0.05 ns, setup 0) and
writes the ECO's database to ``build/capture/eco``. The runs were made
from commits b496c76 to f87f6d0 in the build folder of release 1.0 (run
r12's layout, the same DEF to the byte).

1. Capture on the release 1.0 database
======================================

The sign-off command times capture in the ECO's configuration
(``signoff/fleurance_msd_capture.toml``) when it is pointed at the
release database with ``-D layout=build/flow/eco -D
gds=build/flow/final/fleurance_msd.gds``. ``--only timing,crossings``
gave the slack of the following table (ns; setup includes recovery,
hold includes removal) and no failing endpoint.

============ ========= ========= ========= ========= ========= =========
mode         setup ss  setup tt  setup ff  hold ss   hold tt   hold ff
============ ========= ========= ========= ========= ========= =========
func         +0.504    +1.943    +2.518    +0.477    +0.199    +0.100
shift        +9.903    +14.287   +16.093   +0.406    +0.161    +0.092
capture      +9.903    +14.287   +16.093   +0.406    +0.161    +0.092
============ ========= ========= ========= ========= ========= =========

The slack, corners, parasitics, electrical, clocks, sdc, constrained and
exceptions checks passed in all three modes. Crossings failed on the
first run: in capture the scan-mode bypass takes the three reset ports to
6,445 flops on scan_clk, and the ports are named as asynchronous by the
functional reset entries. The configuration now gives capture an entry of
its own (scheme other, ``modes = ["capture"]``), and ``--only crossings``
then passed 13 of 13 items.

Capture gives exactly the slack of shift. The Liberty of the sky130 scan
flops (sdfrtp, sdfxtp and the others) gives the setup and hold checks of
D no condition on SCE, so the timer checks the D paths in shift as well,
with every root on scan_clk. The flow's hold repair, which runs in the
shift scenes beside the functional ones, therefore padded the paths
between the roots when release 1.0 was built. The D input of
``cfg_rdata[0]`` in the clk_cfg root, for one, carries a dlygate4sd3
(``hold59208``) behind the gate that selects the interface region's read
data. The only functional hold path to that pin, the register's own
loop, met hold by +0.66 ns at ff with it (0.35 ns of it the delay
cell's), so the cell serves the path from the interface region. The clock gates differ between the two test modes (open in
shift, on their enables in capture), but their clock arcs and the checks
of their enables are the same to the timer.

The ECO stage's own timer gave the worst path of each endpoint in the
capture scenes, grouped by the region that launches it and the one that
captures it (a port by its name). Those of the paths between clock
roots and from the interface region into the gated regions are shown in
the following table, with the nearest pairs inside one region for
comparison (``build/capture/before/before.rpt``; ns, flow extraction).

================= ================= ========= ============ ============
launch            capture           endpoints hold ss      hold ff
================= ================= ========= ============ ============
IF (clk_core)     clk_cfg           27 / 32   +1.168       +0.098
clk_cfg           IF (clk_core)     1         +5.231       +1.886
G4 (clk_core)     clk_fs            11 / 15   +1.188       +0.235
clk_fs            G4 (clk_core)     4         +1.004       +0.370
clk_fs            IF (clk_core)     1         +3.026       +1.096
IF (clk_core)     G1 to G4          493 / 597 +0.766       +0.190
G1 (clk_core)     G2 (clk_core)     156 / 158 +0.584       +0.117
G3 (clk_core)     G3 (clk_core)     5,323 /   +0.679       +0.153
                                    5,320
port cfg_*        clk_cfg           84 / 86   +1.231       +0.144
port rst_core_n   all regions       6,295     +1.423       +0.512
================= ================= ========= ============ ============

Where two endpoint counts are given, the first is at ss and the second at
ff, since the worst path of an endpoint can start elsewhere at the other
corner. The interface region's read data into clk_cfg is the pair nearest
to failing, as the insertion delays predict (the interface region about
0.85 ns ahead of clk_cfg at ff), and it holds by +0.098 ns because of the
repair in shift. Setup in capture is at least +9.47 ns at ss, on the
reset ports' recovery.

2. The ECO
==========

``make capture`` found no endpoint under its margins in any scene, so it
wrote the release database unchanged (the DEF is the release DEF to the
byte), extracted it again, and gave the same slack after as before. The
ECO therefore added, resized, moved and removed no cell. The sign-off
command's frozen check refuses to compare a final DEF that is its start
byte for byte, so it gives no figures for this ECO (run r15); ``make
capture-unchanged`` stands in for it, as a 'tool:' row of
``signoff/pending`` says.

The repair was tried with a hold margin of 0.13 ns in a folder of its own
(``make capture ECO_BUILD=build/capture_probe CAPTURE_HOLD_MARGIN=0.13``,
1 min 40 s at 4 threads), so that the stage's repair, placement and
routing ran on this layout. It is a trial and not the layout of record.
It found 14 endpoints under the margin in the six scenes; the repair
inserted 582 hold buffers, all on data paths, the legalizer placed them
with every standing cell locked, 1,018 nets were routed again, and the
router left no marker and no antenna violation. The worst hold went from
+0.098 to +0.171 ns at ff in every mode, and setup moved by 3 ps at most.
The repair raised the worst path of every launch and capture group to
+0.171 ns or more at ff, groups that met the margin before among them
(G3 to G3 from +0.153 ns), which is why 582 buffers served 14 endpoints. The
sign-off command on that layout (``--only frozen`` and ``--only
frozen,routing,antenna,timing``) gave the following.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 232 s
   cells_added 582, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1225
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      15 of 15 items passed
   PASS  routing      6 of 6 items passed

The first frozen run failed at once, because the sign-off command's
reader cannot open the layout tool's database; the start is now the release
DEF. The second failed only on its exception for the fill cells, which
matched no change: the check does not count fill as placed cells, so the
configuration keeps no exception.

3. Notes
========

The capture constraints hold the reset ports, like every timed port, at
50% of scan_clk with a minimum of 0, timed by recovery and removal
through the bypass, as in shift. The SRAMs are deselected in both test
modes, but the timer still times their pins, so the paths into and out
of them stand in capture too, as estimates.

Hold repair in the shift scenes is what closed capture; it rests on the
sky130 Liberty's unconditioned D checks. A library whose scan flops give
those checks a ``when`` on SCE would leave the D paths between roots
untimed in shift and open in capture, and the ECO stage would then pad
them.
