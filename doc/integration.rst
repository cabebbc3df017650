===============================
Fleurance-MSD integration
===============================

1. Block
========

Fleurance-MSD is delivered as one flat hard block, ``fleurance_msd``, on
sky130 with sky130_fd_sc_hd cells and seven SRAM macros, built with
LANES = 4. The die is 2,688.24 x 1,800.64 um, fixed with the outline,
and the core lies 10.12 um inside the west and east edges and 10.88 um
inside the south and north edges. Signals route on met1 to met4, and the power grid uses met4
and met5. The block has three functional clocks, clk_core (90 MHz), clk_fs
(50 MHz) and clk_cfg (25 MHz), which are asynchronous to one another, and
scan_clk (25 MHz) for test. The functions of the ports, the register map
and the reset rules are given in *Fleurance-MSD interface*.

The block is laid out from its current RTL on that outline, and the
placement of each layout sets its pin positions, clock latencies and
scan chains. Where sections 2 to 9 give such figures, they are those of
the run that they name. The figures of the current layout are those of
its hand-off views (section 9).

2. Pins
=======

Every signal pin touches the die edge, and the north edge holds none.
Positions are pin centres in um from the die's south-west corner along the
edge, as placed in run r12. Placement puts each edge's pins beside their
logic, so a new layout moves them within the same edge regions. West and east pins are met3 rectangles 0.80 um
deep and 0.30 um wide (2.00 um deep for the clocks), and south pins are
met2 rectangles 0.14 um wide and 0.485 um deep. Pins stand on a grid of two
tracks, which the pitch column gives. The bits of most buses are not in
index order, so the abstract gives the place of each bit.

2.1 West edge
-------------

The west edge carries the sample input, the frequency word output and the
clk_core pair in the logic band, as listed in the following table.

==================== === ==== ===== ================== ===== =================================
port                 dir bits layer position (um)      pitch note
==================== === ==== ===== ================== ===== =================================
``frq_word[17:0]``   out 18   met3  529.38 to 693.94   1.36  with gaps, rst_core_n and smp_channel among its bits
``rst_core_n``       in  1    met3  655.86
``smp_channel[2:0]`` in  3    met3  683.06 to 685.78   1.36
``frq_channel[2:0]`` out 3    met3  696.66 to 702.10   1.36
``frq_valid``        out 1    met3  712.98
``smp_valid``        in  1    met3  732.02
``clk_core``         in  1    met3  878.22                   2.00 um deep
``smp_i[11:0]``      in  12   met3  882.98 to 921.06   1.36  interleaved with smp_q
``smp_q[11:0]``      in  12   met3  885.70 to 919.70   1.36  interleaved with smp_i
==================== === ==== ===== ================== ===== =================================

2.2 East edge
-------------

The east edge carries the soft-decision output and the clk_fs pair, as
listed in the following table.

=================== === ==== ===== ================== ===== ==========================
port                dir bits layer position (um)      pitch note
=================== === ==== ===== ================== ===== ==========================
``fs_ready``        in  1    met3  657.22
``fs_valid``        out 1    met3  659.94
``fs_soft[7:0]``    out 8    met3  661.30 to 674.90   1.36  fs_channel among its bits
``fs_channel[2:0]`` out 3    met3  665.38 to 668.10   1.36
``rst_fs_n``        in  1    met3  689.86
``clk_fs``          in  1    met3  878.22                   2.00 um deep
=================== === ==== ===== ================== ===== ==========================

2.3 South edge
--------------

The south edge carries the register port, the clk_cfg pair and the test
pins, east of the south SRAM row, as listed in the following table.

=================== === ==== ===== ====================== ===== ======================
port                dir bits layer position (um)          pitch note
=================== === ==== ===== ====================== ===== ======================
``scan_in[1:0]``    in  2    met2  1,792.39 to 1,793.31   0.92  index order
``cfg_addr[7:0]``   in  8    met2  1,794.23 to 1,800.67   0.92  index order
``cfg_rdata[31:0]`` out 32   met2  1,801.59 to 1,831.03   0.92  cfg_ack among its bits
``cfg_ack``         out 1    met2  1,803.43
``cfg_req``         in  1    met2  1,831.95
``cfg_wdata[31:0]`` in  32   met2  1,832.87 to 1,861.39   0.92
five pins           in  5    met2  1,862.31 to 1,865.99   0.92  cfg_write, clk_cfg, rst_cfg_n, scan_clk, scan_en
                                                                 in that order
``scan_in[7:2]``    in  6    met2  1,866.91 to 1,871.51   0.92  index order
``scan_mode``       in  1    met2  1,872.43
``scan_out[6:0]``   out 7    met2  1,873.35 to 1,878.87   0.92  index order
``scan_out[7]``     out 1    met2  2,003.99
=================== === ==== ===== ====================== ===== ======================

3. Port timing
==============

The block was closed against the port budgets of the following table,
each the share of its clock's period that the top takes outside the block,
counted from the mean arrival of that clock at the block's registers
(section 4). An input budget is the latest time at which the top presents
data at the pin, and an output budget is the time that the top keeps after
the pin. The earliest time is 0 ns, so an input may change from the mean
arrival on, and the block holds each output until then.

======================================================= ======== ====================== ===============
ports                                                   clock    functional mode        shift mode
======================================================= ======== ====================== ===============
``smp_valid``, ``smp_channel``, ``smp_i``, ``smp_q``    clk_core input, 65% (7.222 ns)  input, 20.0 ns
``frq_valid``, ``frq_channel``, ``frq_word``            clk_core output, 65% (7.222 ns) output, 20.0 ns
``fs_ready``                                            clk_fs   input, 45% (9.0 ns)    input, 20.0 ns
``fs_valid``, ``fs_channel``, ``fs_soft``               clk_fs   output, 45% (9.0 ns)   output, 20.0 ns
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` clk_cfg  input, 50% (20.0 ns)   input, 20.0 ns
``cfg_ack``, ``cfg_rdata``                              clk_cfg  output, 50% (20.0 ns)  output, 20.0 ns
``scan_in``, ``scan_out``                               clk_core 50% (5.556 ns)         20.0 ns
``rst_core_n``, ``rst_fs_n``, ``rst_cfg_n``             none     one period of its own  input, 20.0 ns
                                                                 clock, no hold
``scan_mode``, ``scan_en``                              none     held at 0, not timed   held at 1
======================================================= ======== ====================== ===============

In shift every timed port has 50% of scan_clk's period. The clocks carry
0.33 ns of setup and 0.05 ns of hold uncertainty, and delays a 5% derate
(10% on the SRAMs, section 8). Every input is driven by a
sky130_fd_sc_hd__buf_4 and every port is loaded with 10 fF. The west port
registers lie in the interface region, which is clocked ahead of the mean
(section 4). Their budgets still count from the mean, and the timing models
give the arcs as they stand at the pins, so the top times the west port
against the models.

4. Clock latencies
==================

Each clock pin drives a clock mux, which selects scan_clk while
``scan_mode`` is 1, and then its own tree. The clk_core tree feeds the
ungated interface region (IF) from the mux and the four gated regions (G1
to G4) through a clock gate each. The latencies of run r12 from each clock
pin to the register clock pins are listed in ns in the following table, as
the rising-edge arrival midway between early and late under the 5% derate,
extracted with the kit's maximum rules at ss_100C_1v60 and its minimum
rules at ff_n40C_1v95. SRAM clock pins are left out.

====== ======== ========= ===== ===== ===== ===== ===== =====
region clock    registers ss    ss    ss    ff    ff    ff
                          min   mean  max   min   mean  max
====== ======== ========= ===== ===== ===== ===== ===== =====
IF     clk_core 254       1.177 1.303 1.346 0.442 0.496 0.513
G1     clk_core 1,445     2.385 2.546 2.621 0.868 0.934 0.962
G2     clk_core 2,414     2.853 3.163 3.277 1.008 1.139 1.183
G3     clk_core 2,445     2.921 3.207 3.333 1.029 1.154 1.197
G4     clk_core 1,207     2.814 3.135 3.280 1.007 1.139 1.177
root   clk_cfg  82        0.977 1.034 1.056 0.365 0.389 0.400
root   clk_fs   34        1.098 1.118 1.135 0.411 0.421 0.430
====== ======== ========= ===== ===== ===== ===== ===== =====

The interface region is clocked 1.2 to 1.9 ns ahead of the gated regions'
means at ss and 0.4 to 0.7 ns ahead at ff. Over all its registers clk_core
arrives at about 3.0 ns at ss and 1.1 ns at ff. The port budgets count
from that mean and from the clk_fs and clk_cfg means, so a top register
that exchanges data with a port is balanced against the mean of the port's
clock, and any difference adds to or takes from the budget.

In shift and capture all three roots run on scan_clk, with delay cells on
the scan side of the clk_cfg and clk_fs muxes. In run r12 scan_clk reaches the clk_core,
clk_cfg and clk_fs registers at 3.09 to 5.24, 5.33 to 5.41 and 4.39 to
4.43 ns at ss, and at 1.08 to 1.83, 2.06 to 2.09 and 1.61 to 1.63 ns at ff.

5. Power
========

5.1 Supply pins and grid
------------------------

The block has one supply pair, VDD and VSS, at 1.80 V nominal. Each is one
block pin made of horizontal met5 straps that run across the core from
x = 10.12 um to 2,678.12 um, as listed in the following table (run r12).

==== ===== ====== ========== ============================ ==========
net  layer straps width (um) strap centres, y (um)        pitch (um)
==== ===== ====== ========== ============================ ==========
VDD  met5  65     1.60       38.08 to 1,778.88            27.20
VSS  met5  65     1.60       24.48 to 1,765.28            27.20
==== ===== ====== ========== ============================ ==========

Below the straps, met1 rails of 0.48 um follow the cell rows, met4 straps
of 1.60 um run north to south at a pitch of 27.14 um, and vias join met1 to
met4 and met4 to met5 where they cross. The SRAMs' supply rings are on
met4. The met5 straps that cross a SRAM drop vias onto its rings, and the
core's met4 straps stop at a 10 um halo round each macro.

Because met5 is the kit's top metal, the top cannot strap across the block
and joins its grid on met5 itself, with met5 straps that meet the block's
straps at their west and east ends at the heights of the table. Every
strap should be fed at both ends, because the IR figure of section 5.2
assumes that every strap is fed. Note that the straps end 10.12 um inside
the die edge and the abstract closes met5 over the whole die, so the top's
grid must be allowed to reach the pin shapes inside the outline.

5.2 Static IR drop and power
----------------------------

The power on the workload at the typical corner is 124.9 mW, of which the
SRAMs take 53.0 mW (run r12). The static IR drop is 0.038% (0.68 mV) on VDD and
0.036% (0.65 mV) on VSS (run r12). It is computed at the typical corner from
the cells' power on the workload, with 5 mW added to each SRAM's own
power as the specification asks, and a perfect supply along the whole of every met5 strap, so it covers the
block's grid from the straps down to the cells. The drop in the top's grid
up to the straps, and along the straps when the top feeds them at their
ends, comes on top of it. The specification allows 3% (54 mV at 1.80 V)
from the supply to the cells, and the two levels share it, so the top's
grid may drop at most 3% less the block's figure.

6. Resets
=========

Each domain has its own active-low reset port, released through a
two-stage synchronizer of its domain. ``rst_fs_n`` and ``rst_cfg_n`` are
asserted asynchronously. ``rst_core_n`` is sampled on clk_core edges for
assertion as well as release, and the core reset acts at the second
clk_core edge after the fall, so clk_core must run while ``rst_core_n``
is low. ``frq_valid`` falls at once with ``rst_core_n`` and is low while
it is low, at power-up too; ``frq_channel`` and ``frq_word`` are cleared
at the third edge, so the channelizer takes them only with ``frq_valid``
(*Fleurance-MSD interface*, section 8). A reset
must be held low for at least 4 cycles of every clock, which is 160 ns
with clk_cfg at 25 MHz. No order is required. At
power-up the top can assert all three resets together and release them
in any order, because the FIFO counts as empty while ``rst_fs_n`` is
low. The core leaves reset only once the clk_fs side has emptied the
FIFO, so clk_fs must run during a core reset unless ``rst_fs_n`` is low
too. ``scan_mode`` must be 0 in functional use, because it bypasses
every synchronizer.

The effect of each reset asserted alone is given in the following table,
with latencies in cycles of the receiving clock. The first transfer after
a release is the one in the cycle that follows the second rising edge of
the domain's clock after the reset port rises.

============== ============================== ====================================================================
reset          its own domain                 other domains
============== ============================== ====================================================================
``rst_core_n`` processing state, pointers and ``fs_valid`` falls within 3 clk_fs cycles and the FIFO is emptied. A
               registers back to reset        register request that meets the reset is acknowledged by the third
               values, samples dropped        clk_cfg edge after the fall with the value read before it, or once
                                              the core is out of reset. The first sample is taken once the FIFO is
                                              empty, at most 6 clk_fs cycles after the fall
``rst_fs_n``   FIFO read side cleared,        the FIFO's clk_core side is emptied within 3 clk_core cycles, losing up
               ``fs_valid`` low               to 8 decisions in the FIFO, the one on ``fs_*`` and 2 in transit.
                                              Decisions in the soft-decision rings, and those made meanwhile, stay
                                              there
``rst_cfg_n``  handshake idle, ``cfg_ack``    the clk_core side of the handshake is idle within 5 clk_core cycles,
               low                            and a write not yet acknowledged is done whole or not at all
============== ============================== ====================================================================

When ``rst_fs_n`` is released 2 to 5 clk_fs cycles plus one clk_core
cycle before ``rst_core_n``, the FIFO is emptied twice, and the first
sample comes up to 2 clk_fs cycles plus one clk_core cycle later than the
table gives, 4 clk_core cycles at the nominal clocks (*Fleurance-MSD
interface*, section 8).

7. Test
=======

The block has full scan in 8 chains, shifted by scan_clk at 25 MHz (984
and 985 flops, 7,876 in all, in run r12). The chains are stitched in the layout
and exist only in the routed netlists (the RTL ties ``scan_out`` low). The
test controls are given in the following table.

============= ==================================================== ==============
control       at 1                                                 functional use
============= ==================================================== ==============
``scan_mode`` the clk_core, clk_cfg and clk_fs muxes select        held at 0
              scan_clk, the reset synchronizers are bypassed and
              the SRAMs are deselected
``scan_en``   every scan flop takes its scan input and the four    held at 0
              clock gates pass the clock
============= ==================================================== ==============

Shift holds both controls at 1. The reset ports then act on the flops
directly, so they must be held high while shifting. Capture holds
``scan_mode`` at 1 and ``scan_en`` at 0: every root runs on scan_clk, the
scan flops take D, the clock gates follow their functional enables, and
the reset ports act on the flops through the bypass. The three modes are
constrained by ``constraints/func.sdc``, ``constraints/shift.sdc`` and
``constraints/capture.sdc``. In both test modes scan_clk runs at 40 ns,
and every timed port, the resets among them, has an input or output delay
of 50% of scan_clk at most and 0 at least, counted from scan_clk's mean
arrival at the registers.

A chain stays within one clock root, or crosses into another through a
lockup latch (sky130_fd_sc_hd__dlxtn_1) that is open while the launching
clock is low. The chains of run r12 are listed in the following table.

====== ======== ======= ===========================================
chain  flops    lockups crossings
====== ======== ======= ===========================================
0      984      1       interface region into G1
1 to 5 984, 985 0
6      984      2       G3 into the clk_fs root and back into G3
7      985      2       G3 into the clk_cfg root and back into G3
====== ======== ======= ===========================================

Every chain starts and ends on a flop of a gated clk_core region, whose
clock lies near the mean arrival. The sign-off slack of the test modes on
run r12's layout is given in the following table in ns. Setup includes
recovery, and hold includes removal.

====================== ================ ============== ========================================
mode                   setup, ss        hold, ff       run
====================== ================ ============== ========================================
shift                  +9.903           +0.092         r12
capture                +9.903           +0.092         r14, the capture stage on run r12's
                                                       layout
====================== ================ ============== ========================================

Capture gives the slack of shift because the scan flops' Liberty gives
the checks of D no condition on SCE, so shift timing covers the D paths
between the roots as well, and the flow's hold repair in shift pads
them. The capture stage repairs any capture path that still misses
(*Fleurance-MSD detector specification*, section 12).

8. SRAM views
=============

The block holds six sky130_sram_1kbyte_1rw1r_32x256_8 (two sample rings
and four history banks) and one sky130_sram_1kbyte_1rw1r_8x1024_8 (the
soft-decision rings). The kit gives their timing and power at the typical
corner only, and the block uses that view at every corner, with a 10%
derate on the SRAM cells in place of 5%. Every figure that rests on the
SRAMs is therefore an estimate: the slack of the paths to and from their
pins at ss and ff, the SRAMs' share of the power, and the IR drop with its
5 mW per SRAM.

9. Hand-off views
=================

The views for the top are those of the layout with spares. ``make
spares-handoff`` builds them from the spare stage's database
(``build/spares/eco/fleurance_msd.odb``) and its merged GDS, running the
flow, the capture stage and the spare stage first where they are
missing, and writes them to ``build/spares/handoff``. ``make handoff``
writes the same set from the capture stage's database into
``build/capture/handoff``. Every set holds the files of the following
table, where CORNER is ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

========================================== =============================================
file                                       content
========================================== =============================================
``fleurance_msd.lef``                      abstract, with every layer in use closed over the die
``fleurance_msd_CORNER.lib``               Liberty model of the functional mode
``fleurance_msd_CORNER.spef``              parasitics from the kit's maximum, nominal and minimum rules
``fleurance_msd.v``, ``.pg.v``             routed netlist without and with supply pins
``fleurance_msd_MODE.sdc``                 the block's constraints in MODE: func, shift, capture
``fleurance_msd.gds``, ``.odb``            merged GDS and routed database
``clock/clock_report.txt``                 insertion, skew and enable slack per region
========================================== =============================================

Each model is written after its own corner's extraction, from the
functional constraints without the boundary driving cell. The target stops
unless each model and the abstract agree on the ports, every signal pin
touches the die edge and the supply pins lie on met5 only. ``make
handoff-fails`` and ``make compare-views`` run on the set of ``make
handoff``. The first must refuse broken views, and the second times the
block and each model on the same ports.

The checks that ran on the views of run r27's layout are listed in the
following table.

=============================== ==============================================
check                           run r27
=============================== ==============================================
ports, abstract against models  163 signal pins on the die edge, the same in
                                the abstract and in each corner's model
supply shapes                   130 on met5, none below
``make handoff-fails``          refused a pin moved inside the die, supply
                                straps on met4 and a model cut short
model against block, with the   within 6 ps on every compared arc at ss, tt
block's derates                 and ff (frq_word[9] at ss: 4.930 ns in the
                                block, 4.936 ns in the model)
=============================== ==============================================

The models' setup and hold arcs contain the block's derated paths, but
their clock-to-output arcs carry no OCV derate. The top must therefore time
the block with the same derates (0.95 early and 1.05 late on cell and net
delay), or it sees each output up to 5% early at the latest and 5% late at
the earliest, which is optimistic for setup and for hold.

The models hold the functional mode only, with scan_clk as a plain input,
and leave out the exceptions given with ``-to`` or ``-through``, which are
the bounds of the clock-domain crossings. The SDC files name block
registers as the reference pins of the port budgets, so they serve the
block's own timing and not the top's. The abstract closes met1 to met5 over
the whole die, so the top routes round the block, and no top router or
grid has yet been tried on it.

10. Known limits
================

10.1 Throughput with 4 lanes
----------------------------

With LANES = 4 each lane serves two hypotheses in turn, so the block
accepts half load, 11.25 Msym/s over all channels or half a sample per
clk_core cycle, in the arrival order that *Fleurance-MSD interface*,
section 2, gives. The west port has no back pressure and takes a sample in
any cycle, but above that rate or outside that order the history banks
can fill, and whole symbols are then dropped with the channel's
history-overflow flag set in STATUS. Full load (22.5 Msym/s) needs
LANES = 8 and a new build.

10.2 Frequency-correction latency with 8 lanes
----------------------------------------------

The frequency word leaves at most 18 cycles after a symbol's last sample at
the rates accepted with 4 lanes. With LANES = 8 and full load the
interpolator has no spare capacity, and the latency has no bound
(*Fleurance-MSD detector specification*, section 5.3). Eight channels with
a symbol period of exactly 4.000 samples, whose timing loops pull their
phases back by about two samples, reached 43 cycles, and most of their
words still take 27 cycles once the loops have locked. One channel at full
load takes 12 cycles plus the outputs that its timing steps have added and
not yet taken back.

10.3 Frequency word between words after a clear
-----------------------------------------------

The west port's ``frq_channel`` and ``frq_word`` registers load only with
a valid word, so both hold the last word's values between words, after a
channel clear as well (*Fleurance-MSD detector specification*, section
16). Release 1.0 and 1.1 load them in every clk_core cycle. When the
write that enables channel c clears it in the cycle after the tracking
unit took a symbol of c, the cancelled word's channel and value reach
both outputs with ``frq_valid`` low and stay there until the next word.
A channelizer that takes the word only while ``frq_valid`` is high is
not affected by either. The testbench's ``registers`` run builds the
ring backlogs that let a clear meet such a word.

10.4 Pending items
------------------

The sign-off configuration of release 1.x, ``fleurance_msd_spares``, has
no pending item, and the derivative's is given in section 11.8. The
configurations ``fleurance_msd``, ``fleurance_msd_capture`` and
``fleurance_msd_west`` describe release 1.0, 1.1 and 1.2 as built at
commit 9ab215a and run there. Their rows in ``signoff/pending`` (the
fault of section 10.3 in the testbench, gate-level simulation, coverage
and mutant checks, and the frozen check of a capture database equal to
its start) do not apply to the current build.

11. Full-rate derivative
========================

11.1 Block
----------

The full-rate derivative, ``fleurance_msd_x8``, is delivered as one flat
hard block named ``fleurance_msd``, built with LANES = 8 and two issue
pipes in the front end. Its ports, clocks, resets, register map, seven
SRAM macros and port budgets are those of sections 1 to 8, and what is
seen at its ports is given in *Fleurance-MSD interface*, section 10. The
die is 2,941.70 x 1,969.28 um (5.793 mm2), and the core of 2,921.46 x
1,947.52 um lies 10.12 um inside the west and east edges and 10.88 um
inside the south and north edges. Signals route on met1 to met4, and the
grid uses met4 and met5, as in release 1.x.

The figures of this section come from the layout of the closing run
(run r24), which run r27 rebuilt from a clean checkout with the same
recorded figures. The derivative is laid out again from its current RTL
by its own flow, and the figures of that layout are those of its
hand-off views.

11.2 Pins
---------

Every signal pin touches the die edge, and the north edge holds none.
Positions are pin centres in um from the die's south-west corner along
the edge, read from the final DEF by ``scripts/pin_table.py`` (run r24).
Placement places the pins of each edge beside their logic, so they
moved between passes. Pin shapes and layers are those of section 2:
west and east pins are met3 rectangles 0.80 um deep and 0.30 um wide
(2.00 um deep for the clocks), and south pins are met2 rectangles 0.14
um wide and 0.485 um deep. The pitch column gives the least step between
two bits of a bus. The bits of most buses are not in index order, so the
abstract gives the place of each bit.

The west edge carries the sample input, the frequency word output and
the clk_core pair, as listed in the following table.

==================== === ==== ===== ================== ===== ======================================
port                 dir bits layer position (um)      pitch note
==================== === ==== ===== ================== ===== ======================================
``rst_core_n``       in  1    met3  576.98
``frq_word[17:0]``   out 18   met3  585.14 to 1,097.86 1.36  nine bits at 759.22 to 797.30, the
                                                             rest spread among the other ports
``frq_channel[2:0]`` out 3    met3  760.58 to 828.58   4.08  frq_valid and smp_channel among its
                                                             bits
``frq_valid``        out 1    met3  761.94
``smp_channel[2:0]`` in  3    met3  763.30 to 768.74   2.72  index order
``smp_valid``        in  1    met3  844.90
``smp_q[11:0]``      in  12   met3  923.78 to 1,016.26 1.36  mixed with smp_i and frq_word
``smp_i[11:0]``      in  12   met3  930.58 to 1,009.46 1.36  mixed with smp_q and frq_word
``clk_core``         in  1    met3  961.18                   2.00 um deep
==================== === ==== ===== ================== ===== ======================================

The east edge carries the soft-decision output and the clk_fs pair, as
listed in the following table.

=================== === ==== ===== ================== ===== ===================================
port                dir bits layer position (um)      pitch note
=================== === ==== ===== ================== ===== ===================================
``fs_ready``        in  1    met3  579.70
``fs_soft[7:0]``    out 8    met3  583.78 to 609.62   1.36  fs_channel, fs_valid and rst_fs_n
                                                            among its bits
``fs_valid``        out 1    met3  585.14
``fs_channel[2:0]`` out 3    met3  587.86 to 606.90   8.16  among the bits of fs_soft
``rst_fs_n``        in  1    met3  590.58
``clk_fs``          in  1    met3  961.18                   2.00 um deep
=================== === ==== ===== ================== ===== ===================================

The south edge carries the register port, the clk_cfg pair and the test
pins, as listed in the following table.

=================== === ==== ===== ====================== ===== ======================
port                dir bits layer position (um)          pitch note
=================== === ==== ===== ====================== ===== ======================
``cfg_req``         in  1    met2  1,961.67
``scan_in[0]``      in  1    met2  1,962.59
``cfg_addr[7:0]``   in  8    met2  1,963.51 to 1,970.87   0.92  index order, cfg_ack
                                                                among its bits
``cfg_ack``         out 1    met2  1,969.03
``cfg_rdata[31:0]`` out 32   met2  1,971.79 to 2,000.31   0.92
``cfg_wdata[31:0]`` in  32   met2  2,001.23 to 2,029.75   0.92
five pins           in  5    met2  2,030.67 to 2,034.35   0.92  cfg_write, clk_cfg,
                                                                rst_cfg_n, scan_clk,
                                                                scan_en in that order
``scan_in[6:1]``    in  6    met2  2,035.27 to 2,039.87   0.92  index order
``scan_mode``       in  1    met2  2,040.79
``scan_out[6:0]``   out 7    met2  2,041.71 to 2,047.23   0.92  index order
``scan_in[7]``      in  1    met2  2,122.67
``scan_out[7]``     out 1    met2  2,235.83
=================== === ==== ===== ====================== ===== ======================

11.3 Constraints by mode
------------------------

The derivative is constrained by the same files as release 1.x, one for
each mode, as listed in the following table. The port budgets of section
3 hold unchanged, counted from each clock's mean arrival at the block's
registers (section 11.4).

========= =========================== ======================== ==================================
mode      constraints                 test controls            clocks
========= =========================== ======================== ==================================
func      ``constraints/func.sdc``    scan_mode 0, scan_en 0   clk_core 11.111 ns, clk_fs 20 ns,
                                                               clk_cfg 40 ns
shift     ``constraints/shift.sdc``   scan_mode 1, scan_en 1   scan_clk 40 ns on every root
capture   ``constraints/capture.sdc`` scan_mode 1, scan_en 0   scan_clk 40 ns on every root
========= =========================== ======================== ==================================

Unlike release 1.x, whose capture stage times and repairs capture on
the flow's final database, the derivative's flow times capture beside
the other two modes from the first clock tree on. All three SDC files of
the hand-off are written from the same final database. The
derivative has 8 scan chains of 1,351 and 1,352 flops, 10,809 flops in
all (runs r19 and r24).

11.4 Clock latencies
--------------------

The clock tree has the regions and the gates of section 4. It differs
from release 1.x's in the shared trunk of G2 and G3, driven by an
inverter pair, in a leaf half way to each SRAM clock pin more than 600 um
from its branch, in relays beyond 1,200 um, and in the late leaves of
the status word's output-overflow flags (*Fleurance-MSD detector
specification*, section 15.11). The insertion of each region is given
in ns in the following table, as the latest rising clock arrival at the
region's clock pins, SRAM pins included, and the earliest as that less
the skew, both without derates. The figures are those of the clock
report on the final database of run r24, with the kit's maximum rules at
ss_100C_1v60 and its minimum rules at ff_n40C_1v95 and the kit's cut
resistance. The hand-off of run r24 gave the same figures with its own
extraction.

====== ===== ======== ======== ======== ======== =====
region sinks ss       ss       ff       ff       limit
             earliest latest   earliest latest
====== ===== ======== ======== ======== ======== =====
IF     256   1.274    1.669    0.481    0.635    1.80
G1     2,844 2.521    2.763    0.917    1.014    3.50
G2     3,154 2.948    3.318    1.072    1.214    3.50
G3     3,056 2.889    3.231    1.056    1.183    3.50
G4     1,402 2.690    3.113    0.978    1.134    3.50
====== ===== ======== ======== ======== ======== =====

The port budgets count from the mean arrival of each clock at the
block's registers, midway between early and late under the 5% derate.
The means that the sign-off command read in run r24 are listed in ns in
the following table. A top register that exchanges data with a port is
balanced against the mean of the port's clock.

========= ============ ============ ============ ======================================
clock     ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 port registers off the mean, ss
========= ============ ============ ============ ======================================
clk_core  2.896        1.604        1.072        0.345 at most (limit 0.5)
clk_fs    1.304        0.730        0.485        0.020 at most (limit 0.6)
clk_cfg   1.036        0.577        0.391        0.073 at most (limit 1.2)
scan_clk  5.355        2.937        1.926        0.667 at most (limit 1.2), shift and
                                                 capture
========= ============ ============ ============ ======================================

The interface region's latest pin is clocked 1.1 to 1.7 ns ahead of
the gated regions' latest pins at ss (run r24), so the west port
registers see a short clock path, as in release 1.x.

11.5 Power
----------

The supply pair is that of section 5, one VDD and one VSS pin made of
horizontal met5 straps across the core from x = 10.12 um to 2,931.58 um,
as listed in the following table (read by ``scripts/pin_table.py`` from
the final DEF, run r24, as from run r19's). The top joins them on met5 at
their west and east ends, as in section 5.1.

==== ===== ====== ========== ============================ ==========
net  layer straps width (um) strap centres, y (um)        pitch (um)
==== ===== ====== ========== ============================ ==========
VDD  met5  71     1.60       38.08 to 1,942.08            27.20
VSS  met5  72     1.60       24.48 to 1,955.68            27.20
==== ===== ====== ========== ============================ ==========

The power and the static IR drop that the sign-off command gave in run
r24 are listed in the following table. Both are computed at
tt_025C_1v80 on the workload, with 5 mW added to each SRAM's own power
and an ideal supply on every met5 strap, as in section 5.2, so they are
estimates (section 8).

=========================== ================= =================
figure                      run r24           limit
=========================== ================= =================
power, whole block          178.0 mW
power, SRAMs                54.6 mW
power, clock network        28.7 mW
static IR drop, VDD         0.039% (0.70 mV)  3% with the top's
static IR drop, VSS         0.035% (0.63 mV)  3% with the top's
=========================== ================= =================

The top's grid may drop at most 3% less the block's figure, as in
section 5.2.

11.6 Hand-off views
-------------------

``make LEVEL=x8 handoff`` builds the views from the derivative's final
database (``build/x8/eco/fleurance_msd.odb``) and its merged GDS
(``build/x8/final/fleurance_msd.gds``) into ``build/x8/handoff``. It
never runs a stage of the layout flow, and it stops if either input is
missing. ``HANDOFF_SOURCE`` points it at a folder that holds a copy of
the database, the GDS and the SRAM views, and ``HANDOFF_BUILD`` at
another folder to write into. The files are those of section 9, with
the SDC of func, shift and capture written in one session. ``make
LEVEL=x8 handoff-fails`` and ``make LEVEL=x8 compare-views`` run the
checks of section 9 on the derivative's views.

On the final layout (runs r24 and r27), each model and the abstract
agree on 163 signal pins, every signal pin touches the die edge, and the
143 supply shapes lie on met5. ``make LEVEL=x8 handoff-fails`` refused a
moved pin, supply straps on met4 and a model cut short. Each model's
arcs agree with the block to 7 ps at every corner once the top applies
the block's derates. Without them the top sees the outputs up to 5%
early at the latest and 5% late at the earliest (0.216 ns and 0.220 ns
on frq_word[9] at ss), so the top must time the block with the derates
of section 9. The models leave out the same exceptions as in section 9,
and their input arcs give smp_i[5] 0.934 ns of hold at the block's pin
at ss.

11.7 Differences from release 1.x
---------------------------------

What differs at the block's boundary is listed in the following table.
Everything else in sections 1 to 10 holds for the derivative. The cell
counts and the power are those of run r27's layouts, and release 1.x's
are of its layout before spares.

=========================== ========================== ===========================
item                        release 1.x                derivative
=========================== ========================== ===========================
LANES, CAPABILITY           4, 0x0000_0184             8, 0x0000_0188
accepted load               half load, 11.25 Msym/s    full load, 22.5 Msym/s
frequency-word latency      section 10.2               at most 18 cycles at every
                                                       accepted rate
die (um)                    2,688.24 x 1,800.64        2,941.70 x 1,969.28
pin positions               section 2                  section 11.2
met5 straps, VDD and VSS    65 and 65                  71 and 72
cells (no taps, fill,       82,884 (run r27)           139,624 (run r27)
SRAMs)
spare cells                 section 13                 none
capture timing              capture stage on the       in the flow, from the first
                            flow's final database      clock tree on
clock trunk of G2 and G3    one trunk each             shared, inverter pair
power on the workload       124.6 mW (run r27)         178.0 mW (run r27)
=========================== ========================== ===========================

11.8 Pending items
------------------

Release 2.2's run (run r36) passed every check of the sign-off command
on the derivative's layout in the three modes but one, which stands in
the pending list with its reason. The mutant bar of the testbench (25 of
30 caught against 26) concerns no view of this section, and the sign-off
command's proof cannot be given more time to replace a survivor (run
r25). The figures are recorded in the project's run file, so later runs
are held to them.

12. Port models against another layout
=======================================

Two layouts with the same ports are compared by their hand-off models,
corner by corner, with ``scripts/compare_models.py``. The same ports
and arcs must stand in both sets. Every timing table of every port arc
(clock-to-output, setup, hold, recovery, removal and the transitions)
must lie within a tolerance of the other layout's, read at the same load
outside the block. Tables compared at equal total load would hide a
change of the pin's own wire. A top that closed against one set of
models can use the same comparison to see how far another layout's
models move its port paths. Section 13.3 gives the comparison of the
layout with spares against its start.

13. Spare cells
===============

13.1 Spares in the layout
-------------------------

The block carries spare cells and their tie cells, so that a later fix
of a few gates can be made in metal (met1 to met4 and their vias)
without a new base-layer set. The spare stage adds them to the capture
stage's database of the same build and changes nothing else: the
netlist, the register map, the pins, pin order, outline, port budgets
(section 3), clock trees, scan chains and the place, cell and size of
every other cell are those of its start.

The spare plan is given in *Fleurance-MSD detector specification*,
section 17. Each group has one tie cell (conb_1), and the kinds of group
are listed in the following table. A layout holds about 230 groups,
some 3,800 spares in about 31,000 um2, which add about 0.66 points of
utilization.

============== ==================================================================
kind of group  content and place
============== ==================================================================
grid           the standard group: a22o_1 x2, inv_4, buf_4, buf_2 x2,
               nand2_1 x2, nor2_1 x2, a21oi_1, o21ai_1, mux2_1, xor2_1,
               dlygate4sd3_1, sdfrtp_1 (17 spares), at the points of a 100 um
               grid with at least 20 logic cells
hold           the standard group and a second dlygate4sd3_1, at grid points of
               G1 to G4 within 200 um of the interface region's flops
port           the standard group and six more a22o_1, beside each run of up
               to eight output registers of an edge: 3 on the west edge, 2 on
               the east, 5 on the south
edge           the standard group, where the grid leaves logic cells without a
               kind within 100 um (the band's edges and dense logic)
============== ==================================================================

The picture ``doc/spares/spares.svg`` shows the groups over the block.

13.2 Using the spares
---------------------

Every logic cell of the band outside the SRAM keep-outs has a spare of
each combinational kind within 100 um (Manhattan, between cell centres),
which the spare check holds. The spare flop is left out of that cover,
and the spare stage reports its distance. At the slow corner a spare
adds its own stage (0.14 ns for inv_4 to 0.76 ns for mux2_1) and a
detour for its distance, 0.46 to 0.85 ns at 75 um. Which kinds a path
can take follows from its setup slack at ss (*Fleurance-MSD detector
specification*, section 17.1): any kind at 1.4 ns or more, and none
under 0.5 ns. For hold, a new path from the interface region into a
gated region needs about 0.4 ns at ff, which one delay cell gives (0.39
ns at least), and hold groups have two.

Each output edge can take a load enable in front of every output
register in metal: a distinct a22o_1 within 100 um of every output
register (22 west, 12 east, 33 south), and an inv_4 and a buf_4 within
100 um of the edge's registers.

Each spare input is on its group's tie net (``spare_<group>_lo``, and
``spare_<group>_hi`` for the flops' RESET_B), and the outputs are open.
A change frees an input by cutting its branch of the tie net in metal.

13.3 Port models against the start
----------------------------------

The models of the layout with spares are held to those of its start,
the capture stage's database of the same build, within 10 ps on every
arc of every port at each corner, by the comparison of section 12
(*Fleurance-MSD detector specification*, section 17.5). ``make
spares-compare`` writes both sets of views, the start's into
``build/spares/start_handoff``, and compares them.

Spares placed in any free site made the router move over 1,300 other
nets, 44 of them clock nets, and moved port arcs by up to 35.9 ps (run
r30). The spares therefore keep clear of the met1 wiring of the nets on
each port's worst paths, on the 50 worst setup and hold paths of each
path group, of every clock net, and of every net whose slew at the
slow corner is over 0.417 ns, which a detour could take over the limit
(*Fleurance-MSD detector specification*, section 17.4).

13.4 Procedure for a later metal-only change
--------------------------------------------

No metal-only change has been made, so this procedure has not been run.
A later change of a few gates:

1. Synthesize the changed RTL with the flow's settings and take the
   changed registers' fan-in cones from it against the released
   netlist (``scripts/eco_cones.py``). Map each new gate onto a spare of
   the same function within its detour budget (*Fleurance-MSD detector
   specification*, section 17.1). The spares keep their master and
   place.
2. In a stage of its own, read the released routed database with spares
   (the spare stage's final database), set dont_touch on every cell and
   net by the prefix ``spare_`` (``eco/spares/keep.tcl``) and on every
   other cell, lock every cell, cut the used spares' inputs from their
   tie nets and connect them, remove the changed nets' wires, and route
   them incrementally on met1 to met4 only. Count the nets that the
   router moves.
3. Sign it off with a configuration of its own whose ``[frozen]`` start
   is the spare stage's final DEF, keeping ``base_layers``, ``ports``,
   ``pins``, ``pin_order`` and ``outline``, with ``layers`` naming what
   must not change, ``li1``, ``mcon``, ``via4`` and ``met5``, and leaving
   met1 to met4 and their vias free. ``base_layers`` compares each
   cell's master and place, which a used spare keeps, so the spares used
   are listed in the change's notes and not under ``except``, which
   fails on a name that matches no change. Compare the port models with
   the start's by the method of section 12.
4. A used spare flop hangs on a leaf of its region's clock tree and is
   stitched into a scan chain, in metal. It becomes a clock-tree sink,
   and that sink is the one ``except`` entry. The project's scan check
   counts flops named with the prefix apart, as on no chain, so a used
   spare flop is renamed without the prefix (a name is in no mask), or
   the chains' total differs from the count and the check fails.

13.5 Sign-off
-------------

Release 1.x is signed off by ``signoff/fleurance_msd_spares.toml`` on
the layout with spares (*Fleurance-MSD detector specification*, section
17.6). Its checks include the testbench on the RTL of design.json and
on both netlists, coverage and mutants, equivalence of the final netlist
with the flow's synthesized netlist (the spare flops taken as registers
without a partner), timing in func, shift and capture at ss, tt and ff,
DRC, LVS with the open spare outputs, and the ``[frozen]`` check against
the capture stage's final DEF of the same build: ports, pins, pin order,
outline, clock tree and placement kept, cells added and none removed,
resized or moved, with the spare flops as its one exception. ``make
signoff`` builds the flow from synthesis, the capture stage and the
spare stage from a clean checkout, runs the sign-off command on both
levels, and runs the own checks on the layout with spares: the clock
report beside the start's, the scan shift with the spare flops counted
apart, the four-state reset, the placement and utilization check and
the spare check.
