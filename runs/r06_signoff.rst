=======================
r06: whole sign-off run
=======================

The sign-off command ran every check in both modes on the routed
database and GDS of commit 2287171 (the routing of run r05), in 66
minutes with 4 cores. It read a copy of the committed configuration that
differs only in pointing at a snapshot of the routed DEF, GDS, netlist
and SRAM views, taken so that later builds could not change them under
the run. It passed 28 checks and failed one. The verdict
lines are below.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  crossings    9 of 10 items passed
         fail unlisted/func: 2 crossings with no [[crossing]] entry:
         u_control.u_cfg_port.cfg_rdata[4] (clk_cfg) to scan_out[5] (clk_core), ...
   SIGNOFF FAIL fleurance_msd (not signed off): 28 passed; failed: crossings

The run's main figures are shown in the following table.

=============================== ==========================================
figure                          value
=============================== ==========================================
setup slack, func, ss / tt / ff +0.472 / +2.017 / +2.581 ns
hold slack, func, ss / tt / ff  +0.589 / +0.255 / +0.136 ns
setup slack, shift, ss          +10.435 ns
hold slack, shift, ff           +0.136 ns
clock-pin slew at tt            118.8 ps (limit 150)
clock skew, port skew           0.504 ns, 0.365 ns
placed cells, cell area         73,731, 781,486 um2
utilization                     49.32% (cells, taps and macros over core)
power on the workload           120.3 mW, of which SRAMs 53.0 mW
static IR drop                  0.04% (0.68 mV)
DRC, router markers             0, 0
mutants caught, all / control   26 of 30, 19 of 20
coverage, lines / branches      99.0% / 97.4%
=============================== ==========================================

The figures were written to runs/signoff.csv with ``--record``.

Three items miss and stand in signoff/pending: the two crossings (run
r07), the insertion delay of every clk_core region at the slow corner
(run r05), and the utilization of the routed block. The outline was
derived with 8% of growth over the synthesized cell area, but the clock
trees, hold repair in both modes, port buffers and the scan-enable tree
(824 buffers) grew the cell area by 33%. The core must be re-derived from
the routed cell area to reach 46%, which needs a new floorplan and a new
run.

An earlier whole run on the routing before the and2_0 swap had found 18
markers of rule npc.2, which this run no longer shows. The static IR drop
is fed over every met5 block pin, so it stands for the block alone with a
perfect feed at its pins.
