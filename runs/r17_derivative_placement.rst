================================================
r17: the full-rate derivative through placement
================================================

The full-rate derivative was built for the first time with ``make
LEVEL=x8``, which runs release 1.x's targets from the derivative's
design file, its settings and scripts (``flow/x8/``) into ``build/x8``.
Two netlists went through synthesis, floorplan, scan, placement and the
ideal-clock timing stage, each with ``THREADS=4``:

* the derivative's RTL as listed in ``designs/fleurance_msd_x8.json``
  while it was still being written (``make LEVEL=x8 place timing``);
* release 1.1's RTL at ``LANES = 8`` in its place (``make LEVEL=x8
  DESIGN_FILE=design.json BUILD=build/x8_standin place timing``).

Both then went through the clock tree stage, once with the paired trunk
of plan section 15.11 and once without it (``trunk_pair_regions`` empty,
in ``build/x8_clkbuf`` and ``build/x8_standin_clkbuf``), and the clock
report ran on each tree with the placement estimate of the wires. The
derivative's figures are those of its RTL as committed in eba9970
(92,597 cells), and the flow files were those of the working tree on
that commit. An earlier draft of the RTL gave 92,305 cells, from which
the clock budget of section 3 was planned.

1. Trial outline
================

The floorplan script derives the outline as it did for release 1.x before
the freeze. The cell area counts every flop at its scan twin and grows by
35.4%, the growth from the scan netlist to the final layout in run r11.
Taps cover 1.64% of the rows, and the core holds the cells, taps and
SRAMs at 46%:

.. code-block:: text

   core area = (cells x 1.354 + (1 - 0.0164) x 1,347,549 um2) / (0.46 - 0.0164)

The core is then made 1.5:1 wide in whole sites and rows, inside a 10 um
margin. The outlines are given in the following table.

========================== ===================== =====================
item                       derivative            stand-in
========================== ===================== =====================
synthesized cells          92,597                61,849
registers                  10,809                8,483
cell area, scan twins      914,919 um2           642,471 um2
core                       2,944.92 x 1,963.84   2,724.58 x 1,816.96
die                        2,965.16 x 1,985.60   2,744.82 x 1,838.72
die area, aspect           5.888 mm2, 1.493      5.047 mm2, 1.493
band between the SRAM rows 1,038 um              894 um
========================== ===================== =====================

The derivative synthesizes to 22% more cells than the 76,000 of plan
section 15.10, and its front end (G1) holds 2,842 flops against 1,445 in
release 1.1. The SRAM rows, their orientation and the pin edges are
those of release 1.x, and the placement check passes every item on
both blocks. At the placement density of release 1.x, 99% of the band's
cells lie west of x = 2,357 um on the derivative (2,018 um on the
stand-in, 1,970 um in release 1.1), so the east end of the core, about
600 um wide, holds no logic but the port buffers.

2. Placement
============

The placed blocks are compared with release 1.1's placed block of the
same flow in the following table (ss_100C_1v60, functional mode, clocks
ideal with 1.8 ns planned in the interface region and 3.5 ns in the
gated regions).

======================== ============ ============ ==============
figure                   derivative   stand-in     release 1.1
======================== ============ ============ ==============
placed cells             108,782      72,325       65,697
setup WNS, failing       -0.304, 1    -0.011, 1    -0.080, 1
hold WNS, failing        -0.960, 195  -0.956, 286  -0.939, 422
utilization at placement 41.83%       42.40%       42.99%
scan chains              8 x 1,351    8 x 1,060    8 x 984
scan_en tree             1,092 bufs   870 bufs     779 bufs
======================== ============ ============ ==============

Hold is not final before the tree, as in every run of the table, and
setup misses at a single endpoint on each block. Release 1.1 rose from
42.99% at placement to 46.28% on its final layout, so the trial outlines
are expected to land near the target.

3. Clock budget
===============

Each region's insertion at ss is estimated from release 1.1's routed
figure, moved by 0.22 ns for every 400 um by which the region's far sinks
(95th percentile of their distance from the clk_core pin) lie further
out. Before placement the sinks of release 1.1's placed block were
stretched east by the band of the first trial outline, which is 1.283
times as long (1.555 times the cell area in a band 1,041 um high instead
of 859 um). The budgets that this gives are listed in the settings and
in the following table, with the estimate on each placed block
(``make LEVEL=x8 clock-budget``).

====== ====== ================== ================ =====
region budget estimate, placed   estimate, placed limit
              derivative         stand-in
====== ====== ================== ================ =====
IF     1.43   1.430              1.430            1.8
G1     2.80   2.832              2.726            3.5
G2     3.59   3.625              3.336            3.5
G3     3.29   3.241              3.130            3.5
G4     3.75   3.475              3.312            3.5
====== ====== ================== ================ =====

The longest trunk is G3's, about 2,050 um on the derivative. It is now
driven by an inverter pair: a clkinv_16 beside the mux drives the wire
and a clkinv_4 beside the gate restores the rising edge. The clkinv_16
reaches 2,000 um within 90% of the slew limit, so G3's gate stands at
its sinks' centroid instead of 1,400 um from the mux, and the estimate,
which looks up both stages in the slow Liberty, wins back 0.42 ns on
that trunk. The inverter's input adds about 0.09 ns to every region at
the mux, which is why only G3 is paired. The clock report on the trial
trees shows the measure, as in the following table (ns, latest arrival
at ss without derates, placement estimate of the wires, so above the
routed figures; release 1.1's tree read 1.604, 2.816, 3.620, 3.552 and
3.879 from IF to G4 in the same way).

====== =========== =========== =========== ===========
region derivative  derivative  stand-in    stand-in
       clkbuf_16   pair        clkbuf_16   pair
====== =========== =========== =========== ===========
IF     1.646       1.743       1.631       1.730
G1     3.111       3.215       2.836       2.936
G2     4.172       4.272       3.600       3.704
G3     4.940       3.952       3.860       3.531
G4     3.809       3.905       3.643       3.743
====== =========== =========== =========== ===========

The pair wins back 0.33 ns on G3 of the stand-in and 0.99 ns on G3 of
the derivative, whose sinks reach 2,570 um from the mux. The stand-in
with the pair lies within 0.13 ns of release 1.1's tree in every region.
The derivative does not: G2 is 0.65 ns and G3 0.40 ns above release
1.1's tree, and both regions also exceed the 0.6 ns skew target there.
A trial with G2 paired as well, on the first trial outline, brought G2
down by 0.16 ns but put the interface region at 1.856 ns, over its
1.8 ns target, so it was not kept.

4. Checks
=========

The early sign-off run of ``signoff/fleurance_msd_x8.toml`` (``make
LEVEL=x8 early``) gave ``SIGNOFF PARTIAL fleurance_msd_x8 (not signed
off): 5 passed`` on both placed blocks, with the functional, shift and
capture constraints all read:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          32 of 32 items passed
   PASS  placement    2 of 2 items passed

The clock tree stage times capture beside the other two modes, and its
hold repair closed all six scenes on both trees (worst hold +0.016 ns on
the derivative, at the fast corner). Setup at ss on the derivative's
tree was -2.047 ns over 432 endpoints, against -1.541 ns over 291 on
release 1.1's, ahead of the repair at global route.

Release 1.1 was built again from this working tree into
``build/flow_check2`` with ``make gds``, and its routed DEF is the
released one byte for byte (``cmp`` found no difference).

5. Open items
=============

The derivative's G2 and G3 trees miss their insertion and skew targets
at the tree stage by more than release 1.1's routing recovered (0.2 to
0.5 ns), and its G2 estimate at placement is over 3.5 ns. The flow was
not run beyond the tree stage, so no routed figure of the derivative
exists yet. The estimate at placement follows the far sinks only. Once
release 1.1's own difference between its tree and its routed block is
taken off the derivative's trial trees, they read 0.2 to 0.5 ns above
the estimate in G1 to G3, whose regions hold twice release 1.1's sinks
in G1 and a quarter to a third more in G2 and G3.
