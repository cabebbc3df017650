=========================================
r11: fixed outline and cell-area growth
=========================================

The first full pass (run r06) routed at 49.3% of a core that had been
derived from the synthesized cell area with 8% of growth. The outline was
fixed at RTL freeze from that pass's routed area (plan section 11.1): a
core of 2,668.00 x 1,778.88 um and a die of 2,688.24 x 1,800.64 um
(4.841 mm2, 1.493:1), inside the sign-off goals of 4.80 to 4.87 mm2 and
1.48 to 1.52. This record accounts for the growth from the scan database
to the final layout by class, on the layout of record, and gives the
utilization that the outline yields.

1. Growth by class
==================

``make growth`` dumps the cells of each stage's database and compares
them stage by stage (``flow/area_dump.tcl``, ``scripts/growth.py``). It
stops on a dump that is missing, cut short or holds a line that it cannot
read, and was seen to do so on each of those cases. On the layout of
record (the same scripts and thread count as run r12, which gave the same
routed DEF) the cell area without taps, fill, decap, diodes and macros
grew as shown in the following table.

====== ======= ========= ========
stage  cells   um2       growth
====== ======= ========= ========
scan   55,964  586,626   0
place  65,697  638,332   8.8%
cts    67,781  667,358   13.8%
groute 82,865  794,516   35.4%
route  82,866  794,520   35.4%
eco    82,866  794,520   35.4%
====== ======= ========= ========

The classes that move the area are listed in the following table, in
percent of the scan database's cell area.

============================================= ======= =========
class                                         stage   growth
============================================= ======= =========
buffers of timing-driven placement            place   +9.4%
buffers removed and cells resized there       place   -1.4%
scan-enable tree (779 buffers, 21 levels)     place   +0.9%
clock trees (761 clkbuf_16, 3 muxes resized)  cts     +3.3%
slew and capacitance buffers                  cts     +1.0%
hold buffers (353)                            cts     +0.5%
setup buffers                                 groute  +9.5%
logic rebuilt by setup repair, net            groute  +5.3%
cells resized, net                            groute  +6.0%
slew and capacitance buffers                  groute  +0.6%
hold buffers (390)                            groute  +0.3%
port buffers, lockup latches, shift delay     cts     +0.1%
cells, tie cells, antenna repeaters
============================================= ======= =========

2. Which growth is avoidable
============================

The setup repair at global route is the largest class, 21% of the scan
area. On this block the global routes' estimate reads about 1 ns worse
than extraction: the same routed netlist gave -0.181 ns against it,
+0.257 ns against the placement estimate and +0.188 ns with extraction,
and the global routes are 34% longer than the detailed ones (4.16 against
3.10 m). A build without that repair (same commit otherwise, own build
folder) ended at 671,921 um2 of cells, 122,600 um2 less, but 35
endpoints missed setup by up to 0.841 ns after extraction. The worst path
runs from ``u_output.write_pointer[40]`` through a comparator of full
adders, which the placement estimate had seen as met. The ECO stage's
repair left all 35, also with a trade of area for slack raised to 30,
because sizing on that path gained less than it cost. That build also
fell to 43.7% utilization, below the band of 45 to 47% that the fixed
outline was derived for. The repair at global route is therefore kept,
with ``-few_cells``, which held the tree stage's own repair to the
failing paths (25,579 cells upsized there in the build of run r10, 32 in the
layout of record).

The clock trees are built on purpose from clkbuf_16 (plan section 8.1),
and smaller leaves would cost insertion delay, which binds at the slow
corner. The hold buffers were sorted by the path that needs each one on
the routed build of run r10 (592 buffers, 0.7%): 281 serve shift paths
only (76 of them at output ports, the rest at functional D pins, whose
hold the scan flops check in shift too), 149 serve functional paths from
the early interface tap into the gated regions at 0.45 to 0.60 ns of skew
at the fast corner, 85 serve scan paths between regions, and 37
functional output ports. The first two groups follow from the early
tap, which the clock plan asks for, and none comes from skew inside a
region, which stays under 0.6 ns. The
scan-enable tree was built by the placer's repair, 779 buffers in 21
levels. A build that kept the placer off the net and built the tree by
bisection after stitching (leaves of 24 loads within 100 um, levels of
8, buf_8) had 463 buffers in 4 levels, but ended at 793,695 um2 of cells,
825 um2 (0.1%) less than the layout of record, since the wider buffers
took back most of the count. The placer's tree is kept.

3. Utilization
==============

The placement check measures cells, diodes, taps and macros over the
core on the final DEF (``make check-utilization``). On the layout of
record it reads 46.26% of the 2,668 x 1,779 um core, within the target
of 46% and its band of one point.

.. code-block:: text

   PASS  utilization            46.26% of 2668 x 1779 um core, target 46% +-1
   PASS  aspect                 1.500 wide, target 1.50
