=====================================================
r36: the west port's power-up, release 1.5 and 2.2
=====================================================

This run mended the power-up fault that run r35 traced, laid out both
levels anew and ran the sign-off command on both with ``--record``, in
the working checkout on 2026-12-23. The layout inputs are those of
commit 90a79b0; the derivative's are the same from commit 224b15e on.

1. The mend
===========

Both west ports (``rtl/msd_west_if.sv`` and ``rtl/x8/msd_west_if_x8.sv``)
take the ``rst_core_n`` pin as ``core_rst_n``. ``frq_valid`` has the pin
as its asynchronous clear and keeps the core reset on the clock edge
ahead of its D; ``frq_channel`` and ``frq_word`` load only with a valid
word while the pin is high. The synthesized netlists of both levels map
the flag to a flop whose ``RESET_B`` is the port ``rst_core_n``.

Tests, each seen to fail on a bad input:

============================== ============================================ ======================================
test                           on the mended RTL or netlist                 on the bad input
============================== ============================================ ======================================
``make power-up``, both levels ``power_up: 222 samples, 0 failures``        ``tests/cases/west_valid_core_reset.patch``
(new)                                                                       (the flag on the core reset alone):
                                                                            ``frq_valid is x`` at 6.056 and
                                                                            17.168 ns, edges 1 and 2
``make reset-domains``,        ``PASS``, 8,537 flops cleared by the core    ``tests/cases/reset_domains_port.sed``
derivative                     reset, 418 sinks, 1 flop cleared by the      (the flag cleared by the clk_cfg
                               core reset port itself                       reset): ``u_tracking.track_frq_channel``
                                                                            and ``word_ready`` reach D of
                                                                            ``u_west_if.frq_valid``
sign-off ``gatesim``,          24 of 24 items (``--only gatesim``, then     12 of 24 on release 2.1's layout (runs
derivative                     the full run)                                r33 and r35)
============================== ============================================ ======================================

Before the structural check was extended, it named the two pairs above
on the mended derivative's netlist, because a flop cleared by the pin
counted as a flop on another reset. Flops cleared by the core reset port
itself are now counted apart: the core reset acts only at a clk_core
edge after one that sampled the pin low, and the pin stays low for at
least four cycles, so such a flop is held cleared while the core
reset's clear settles. The new crossing entry (scheme ``other``) covers
``rst_core_n`` into ``u_west_if.frq_valid``, ``frq_channel`` and
``frq_word``; the sign-off command's crossings listed 22 bits under it
in func and passed 14 of 14 items at both levels.

2. Release 2.2 (derivative)
===========================

``make LEVEL=x8 THREADS=8 gds`` took about 10 minutes. Then
``make THREADS=8 X8_SIGNOFF_FLAGS=--record signoff-x8``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1700 s
   OPEN  mutants      1 of 2 items passed, 2089 s
   SIGNOFF OPEN fleurance_msd_x8 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

================================ ============================================
figure                           value
================================ ============================================
setup func ss / tt / ff          +0.411 / +1.980 / +2.546 ns
hold func ss / tt / ff           +0.616 / +0.245 / +0.116 ns
setup shift and capture          +5.692 / +12.295 / +14.914 ns
``rst_core_n`` to the flag's     +11.019 ns recovery at ss
clear
clock-pin slew at tt             136.1 ps
utilization                      46.61%
cells                            94,802 synthesized, 129,915 placed
power on the workload (tt)       177.2 mW (SRAMs 54.6, clock network 28.9)
IR drop                          0.039% (VDD)
mutants                          25 of 30 (bar 26), 19 of 20 in control;
                                 survivors 11, 13, 15, 23, 28, 99, as in
                                 run r35
================================ ============================================

The own checks of ``signoff-x8`` passed: clock report, scan shift
(8 chains, 10,811 flops), four-state reset, the core reset across FIFO
pushes, the reset boundary, placement and utilization (46.61%). The
pending row for the gate-level runs was removed before the run
(``--only gatesim`` had reported it unmatched); the mutant row stands.

3. Release 1.5 (release 1.x)
============================

Three layouts were made.

First layout (flow, capture stage, spare stage at the earlier settings).
The sign-off run was stopped during DRC once every other check had
reported; ``electrical`` had failed in all three modes:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst u_gate3.u_icg/CLK 0.8312 ns (at most 0.75)

G3's gate sat at the trunk reach of 1,400 um, 1,371 um from its trunk
driver (a clkbuf_16). The net's wire read 1,833 ohm and 0.324 pF in the
sign-off command's extraction against 1,092 ohm and 0.387 pF in the
flow's, and the flow read 0.738 ns at the pin, so its repairs saw no
miss. The trunk is routed with 164 met3 and 35 met4 segments and 64
via3 cuts. The flow's reach is now 1,200 um (commit 875d081).

Second layout. ``--only electrical,slack,clocks``: the gate pin read
0.613 ns, setup +0.043 ns, and a signal net failed:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer12011/A 0.7749 ns (at most 0.75), rebuffer4673/X 0.7742 ns (at most 0.75)

The net from ``rebuffer4673`` (buf_2) to ``rebuffer12011`` read 0.058 pF
of wire and 0.465 ns at the flow's final database, and 0.100 pF and
0.779 ns after the spare stage: the router had taken it round a spare
group. The spare stage may resize no start cell, so it now keeps clear
of the met1 wiring of every net whose slew at the slow corner is over
the limit divided by 1.8 (533 more nets), and it stops on any pin over
its slew limit (commit 90a79b0).

Third layout. The spare stage placed 223 groups (117 grid, 37 hold,
10 port, 59 edge) with 3,665 spares, rerouted 2,036 nets with the same
pins (22 clock nets), and left no pin over its slew limit; the spare
check passed (46.43%). ``--only electrical,slack,clocks``: 28 of 28, 72
of 72 and 21 of 21 items, setup +0.041 ns, hold +0.134 ns. Then
``make THREADS=6 SPARES_SIGNOFF_FLAGS=--record signoff-spares``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 924 s
   PASS  slack        72 of 72 items passed, 926 s
   PASS  frozen       7 of 7 items passed, 585 s
   PASS  gatesim      20 of 20 items passed, 1562 s
   PASS  mutants      2 of 2 items passed, 1741 s
   PASS  drc          3 of 3 items passed, 2288 s
   SIGNOFF PASS fleurance_msd_spares: 30 passed; not applicable: rebuilt, levels, faults, record

================================ ============================================
figure                           value
================================ ============================================
setup func ss / tt / ff          +0.041 / +1.916 / +2.509 ns
hold func ss / tt / ff           +0.617 / +0.246 / +0.134 ns
setup shift and capture          +8.320 / +13.708 / +15.768 ns
hold shift and capture           +0.455 / +0.246 / +0.134 ns
clock-pin slew at tt             121.0 ps
utilization                      46.43% with the spares
cells                            56,203 synthesized, 86,467 placed
power on the workload (tt)       122.6 mW (SRAMs 53.0)
IR drop                          0.038% (VDD)
coverage                         99.02% lines, 98.36% branches
mutants                          27 of 30, 19 of 20 in control
frozen against the capture DEF   7 of 7 items, no change in any
================================ ============================================

The own checks of ``signoff-spares`` passed: clock report beside the
spare stage's start, scan shift (8 chains, 7,877 flops), four-state
reset, placement, utilization and the spare check.

The setup slack at ss fell from +0.453 ns (release 1.4, run r33) to
+0.041 ns, on paths from ``u_frontend.u_interpolator.interp_phase`` to
``u_correlator.product_im``. The flow's own report of the final
database read -0.178 ns on the same paths. The first layout of this run,
with the gate at 1,400 um, read +0.130 ns in the flow; its sign-off
figure was not kept, since the run was stopped.

4. Not done
===========

- The hand-off views of either level were not written again, and
  ``make spares-compare`` was not run; the new flag adds an arc from
  ``rst_core_n`` to ``frq_valid`` to the port models.
- No sign-off from a clean clone of the release commit.
- The flag's fall between edges is not judged by the testbench; the
  power-up test runs on the RTL only.
