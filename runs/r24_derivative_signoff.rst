=============================================
r24: the derivative's closing sign-off runs
=============================================

The whole sign-off command was started three times on the derivative,
in the three modes func, shift and capture, at 8 threads, with
``--record``; the second run was cut off with its machine. The own
checks ran on the same layouts.

1. First run, on pass 7
=======================

The first run (``make signoff-x8 THREADS=8 X8_SIGNOFF_FLAGS=--record``
on commit 176078a, the layout of run r23's pass 7, 20:26 to 22:06)
ended as follows.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 1147 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer240/A
         0.8496 ns (at most 0.75), load_slew93555/X 0.839 ns (at most 0.75)
         (the same in shift and capture)
   PASS  slack        72 of 72 items passed, 1174 s
   PASS  clocks       21 of 21 items passed, 1802 s
   OPEN  mutants      1 of 2 items passed, 2002 s
   PASS  lvs          11 of 11 items passed, 2984 s
   PASS  drc          3 of 3 items passed, 5887 s
   SIGNOFF FAIL fleurance_msd_x8 (not signed off): 27 passed; failed:
   electrical; open: mutants; not applicable: frozen, rebuilt, levels,
   faults, record

Every other check passed. Setup was +0.364 / +1.951 / +2.527 ns in func
at ss / tt / ff and +9.867 ns in shift and capture at ss, hold +0.473 /
+0.234 / +0.128 ns in func and +0.598 / +0.254 / +0.128 ns in shift and
capture, the clock-pin slew 132.2 ps at tt, power 177.9 mW on the
workload (SRAMs 54.6 mW, clock network 28.7 mW) and the static IR drop
0.039% (0.70 mV), both estimates. The run wrote 22 figures to
``runs/signoff.csv``. They were not committed, because the layout failed.

The two pins are the ends of one net, from a buf_4 that the ECO stage's
own repair had added to the long net ahead of rebuffer240. The flow's
extraction read 0.836 and 0.827 ns there too ("slew failing 2 pins" in
the ECO stage's summary). The repair had judged the net on the routes'
estimate, which read it under the limit, and the ECO stage runs once.

2. ECO stage
============

``flow/x8/eco.tcl`` (commit 6b8f046) gives every driver whose loads
break the slew limit on the extracted wires the smallest drive of at
least twice its own, the port buffers aside, and its repair keeps 30% of
the slew limit in hand instead of 10%, so that the buffers it adds leave
room for their routed wire. On pass 7's routed database it changed 216
cells and routed 413 nets again, with no router violation and no
antenna break. The flow's extraction then read no pin over the slew
limit, setup +0.186 ns at ss and hold +0.146 ns at ff, the same as
before it. The own checks passed on the result: the clock report
(insertion IF 1.669, G1 2.763, G2 3.318, G3 3.231, G4 3.113 ns at ss,
skew at most 0.423 ns, enables at least +8.136 ns setup and +0.534 ns
hold, 96.6% of flops gated), the scan shift through 8 chains of 10,809
flops, the four-state reset, the placement check and utilization
(46.90%).

3. Second and closing runs
==========================

A second whole run on that layout (commit 6b8f046, started at 22:22)
had passed every check but the mutant bar up to LVS, 3,331 s in, when
its machine was shut down during DRC. No verdict or record came from it.

The closing run repeated it on a new machine. ``make LEVEL=x8 THREADS=8
gds report`` rebuilt the derivative from an empty build folder on commit
ca8fc82, whose layout inputs are those of 6b8f046, in 7 minutes. Its
ECO stage gave the summary of section 2 (216 cells, 413 nets, slew
failing 0 pins, setup +0.186 ns at ss, hold +0.146 ns at ff). The run
was then ``signoff run signoff/fleurance_msd_x8.toml --out
build/signoff/fleurance_msd_x8 -j 8 --record`` (00:04 to 00:54, 49
minutes):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 703 s
   PASS  slack        72 of 72 items passed, 706 s
   PASS  clocks       21 of 21 items passed, 967 s
   OPEN  mutants      1 of 2 items passed, 1265 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent, 2 set aside) [open: ...]
   PASS  lvs          11 of 11 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 2933 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fleurance_msd_x8 (not signed off): 28 passed; open:
   mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures are given in the following table (ns unless marked). Hold
is the least of hold, removal and output hold.

============================== ======================================
figure                         closing run
============================== ======================================
setup func ss / tt / ff        +0.364 / +1.951 / +2.528
setup shift and capture ss     +9.865
hold func ss / tt / ff         +0.473 / +0.234 / +0.129
hold shift and capture         +0.601 / +0.254 / +0.129
worst slew, ss                 0.633 at clock_gate4_leaf_7126545/A
clock-pin slew, tt             132.4 ps
port skew, ss                  clk_core 0.345, clk_fs 0.020, clk_cfg
                               0.073, scan_clk 0.667
power on the workload (est.)   178.0 mW (SRAMs 54.6, clock 28.7)
static IR drop (est.)          VDD 0.039% (0.70 mV), VSS 0.035%
synthesized / placed cells     94,595 / 139,624
============================== ======================================

The 22 figures that it wrote to ``runs/signoff.csv`` are committed, so
later runs are held to them. The own checks ran on the rebuilt layout
(``make LEVEL=x8 THREADS=4 checks check-floorplan check-utilization``)
and passed with the figures of section 2. ``make LEVEL=x8 THREADS=4
handoff handoff-fails compare-views`` wrote the views from it: the
abstract and each model agree on 163 signal pins on the die edge and
143 supply shapes on met5, the three broken inputs were refused, and the
models matched the block within 7 ps at every corner with its derates
(frq_word[9] at ss: 4.683 ns in the block, 4.690 ns in the model).

4. Release 1.x and the 'tool:' row
==================================

On the same machine release 1.1 was built from commit ca8fc82 (``make
THREADS=4 gds report capture-gds capture-before``) and from a clone of
its release commit 2da3794 (``make THREADS=4 gds``). The two routed DEF
files are equal byte for byte (``cmp``). ``make release-check`` passed
(68 inputs as in release 1.1) and ``make capture-unchanged`` passed.

The pending 'tool:' row of the capture configuration was tried again
with the same sign-off command (1.6d): ``signoff run
signoff/fleurance_msd_capture.toml --only frozen --out
build/signoff/capture_frozen -j 2`` stopped as before, with
"frozen.start is the final layout itself", so the row stays.
