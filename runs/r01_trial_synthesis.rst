=============================
r01: trial synthesis
=============================

The whole block was synthesized at both lane counts from commit 4f8af49,
against the ss_100C_1v60 library with the SRAMs' typical views and
11.111 ns on clk_core. Registers are kept by name and polarity, which
costs about 5% of cells. The counts are shown in the following table.

====== ======= ========= =============================
LANES  cells   registers area (SRAMs included)
====== ======= ========= =============================
8      61,007  8,483     1,934,375 um2
4      56,672  7,876     1,892,874 um2
====== ======= ========= =============================

Both counts lie well above the planned 37,000 cells. By unit at
LANES = 8, the correlators took about 15,000 to 18,600 cells against
9,000 planned, the front end about 8,000 against 3,500, and the lanes
about 24,000 to 26,400 against 25,000. The lanes do not halve at
LANES = 4, because the decided terms (per-channel words and their
rotations, about 6,700 cells) are the same at both counts.

LANES was set to 4, the value nearer 37,000 cells. The block then
accepts half a sample per cycle (11.25 Msym/s over all channels), and
each metric lane serves two hypotheses in turn within an 8-cycle slot.
The outline was derived from the measured area (run r03).

Not checked in this run: timing beyond synthesis's own estimate.
