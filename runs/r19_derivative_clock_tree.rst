=====================================================
r19: the derivative's clock tree and its second pass
=====================================================

The first full pass (run r18) missed the insertion target in G2 and G3
and the skew target in G3, and broke the clock slew limit on G3's
paired trunk and at G2's gate. The tree was taken apart stage by stage
on the committed placement, each measure was judged on a quick tree with
the project's clock report, and the chosen structure was built into a
routed block with the stage commands of the flow (``build/x8_clock_l3``).
It was then committed (becc04f) with the outline fixed from run r18, and
the whole flow ran again (``make LEVEL=x8 THREADS=8 gds report``).

1. Cause
========

The latest clock pin of each region, stage by stage at ss on the quick
tree of run r18's structure (ns), is given in the following table.

====== ============== ===== ============== ===== ===== ============== ===== =========
region latest pin     mux   trunk          gate  root  branch + wire  leaf  insertion
====== ============== ===== ============== ===== ===== ============== ===== =========
G2     history0 clk0  0.66  0.77 + 0.02    0.93  0.54  0.66 + 0.21    0.49  4.272
G3     history2 clk1  0.66  0.67 + 0.21    0.72  0.50  0.62 + 0.12    0.45  3.952
G4     soft ring clk1 0.66  0.71 + 0.04    0.86  0.51  0.63 + 0.07    0.44  3.905
IF     ring0 clk0     0.66  none           none  none  0.60 + 0.11    0.38  1.743
====== ============== ===== ============== ===== ===== ============== ===== =========

Three causes follow from it. Every region's latest pin was an SRAM clock
pin that hung alone on a branch beside its gate and drove 1.0 to 1.7 mm
of wire (the flops alone read IF 1.57, G2 3.93, G3 3.68 and G4 3.78 ns).
Every load on a gate costs its whole region about 0.03 ns, and G2's
gate took a 0.60 ns edge from its 1,395 um clkbuf_16 trunk. The mux
drove twelve loads.

2. Measures
===========

The measures tried are listed in the following table, with the
insertion at ss on the quick tree (ns; skew where it decided).

===== ============================================ ===== ===== ============ ============ ============
trial measure                                      IF    G1    G2           G3           G4
===== ============================================ ===== ===== ============ ============ ============
base  tree of run r18                              1.743 3.215 4.272 / .796 3.952 / .745 3.905 / .567
A     leaf half way to a far SRAM pin              1.625 3.215 4.098 / .623 3.817 / .610 3.779
E1    A, G2 with an inverter pair of its own       1.717 3.307 3.923        3.917        3.872
E2    A, G2 sharing G3's pair                      1.601 3.189 3.999        3.805        3.756
E3    pairs for G2, G3 and G4                      1.806 n/m   4.016        4.009        3.739
F1    clkbuf_8 roots                               n/m   n/m   3.941 / .653 3.733 / .705 rejected
H4    E2, interface branches of 5 leaves           1.552 3.140 3.947        3.753        3.708
K2    relays beyond 1,000 um, roots of 12          1.546 2.977 3.627 / .564 3.511        3.589 / .581
L2    K2, relays by Manhattan distance, 1,200 um   1.546 2.977 3.627        3.511        3.573 / .488
L3    L2, G3's gate at most 1,850 um from the mux  1.543 2.977 3.583 / .564 3.381 / .416 3.573 / .488
===== ============================================ ===== ===== ============ ============ ============

Hanging the SRAM branch on the gate (trials B and C) and clustering the
SRAM pins with flops (H1) slowed the flops and were dropped. E3 broke
the interface target. L2 routed within the clock targets, but both
inverters of the shared trunk broke the slew limit (0.754 and 0.769 ns);
L3 brings their inputs to 0.645 and 0.650 ns. The quick tree reads about
0.1 to 0.3 ns above the routed tree.

3. Second pass
==============

The second pass used the fixed outline (core 2,921.46 x 1,947.52 um) and
tree L3. Its figures are compared with the first pass in the following
table (ns, ss unless marked; the flow's report after the ECO stage and
the project's clock report on the final database).

============================ ================ ===============
figure                       first pass       second pass
============================ ================ ===============
cells (no taps, fill, SRAMs) 134,679          134,384
utilization                  45.26%           45.84%
setup func ss, endpoints     -0.126, 3        -0.188, 4
hold func ff                 +0.135           +0.135
setup ss / hold ff, shift    +10.025 / +0.135 +8.241 / +0.135
IF insertion / skew          1.427 / 0.146    1.395 / 0.122
G1 insertion / skew          3.061 / 0.425    2.847 / 0.278
G2 insertion / skew          3.982 / 0.532    3.368 / 0.354
G3 insertion / skew          3.786 / 0.712    3.312 / 0.343
G4 insertion / skew          3.499 / 0.439    3.183 / 0.367
enables, setup / hold        7.23 / 0.47      7.71 / 0.48
gated flops                  96.6%            96.6%
============================ ================ ===============

The clock report, the scan shift simulation (8 chains, 10,809 flops),
the four-state reset simulation and the placement and utilization
checks all pass on the second pass. Its four setup misses at ss are the
output-overflow flags of run r18, from the soft ring's pointers in G3 to
the register bank in the interface region, which the new tree did not
move (worst -0.188 ns).

The sign-off command's whole run on the second pass (commit becc04f,
``signoff run signoff/fleurance_msd_x8.toml --out build/signoff/x8_pass2
-j 4``) gave these lines for the two checks that fail:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst clock_pair_restore_3/A
         0.8988 ns (at most 0.75), clock_pair_restore_2/A 0.8677 ns (at most 0.75)
         (the same in shift and capture)
   FAIL  slack        71 of 72 items passed
         fail setup/func/ss_100C_1v60: -0.11193 ns (at least 0),
         u_output.write_pointer[32]$_DFFE_PP0P_/Q to
         u_control.u_register_bank.status[16]$_DFF_PP0_/D; 4 of 22458 endpoints miss

The shared trunk carries about 1,850 um of wire into each restoring
inverter. The flow's extraction read 0.65 ns there, and the sign-off
command's extraction reads 0.87 to 0.90 ns, so a repeater on the trunk
or a shorter trunk is the next measure, for the derivative's closure.
The run took 115 minutes. Its verdict is ``SIGNOFF FAIL
fleurance_msd_x8 (not signed off): 26 passed; failed: slack, electrical,
record; open: mutants``, with DRC 3 of 3, LVS 11 of 11, gate-level runs
18 of 18, goals 7 of 7 (die 5.793 mm2, aspect 1.494), IR drop 0.039%
and 172.99 mW (both estimates), and mutants 25 of 30 as in run r18. The
worst slack by mode is -0.112 ns of setup at ss in func and +8.183 ns in
shift and capture, and +0.001 ns of hold at ff in every mode, thinner
than the first pass's +0.034 ns.
