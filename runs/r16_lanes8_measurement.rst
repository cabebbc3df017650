========================================================
r16: release 1.1's RTL at eight lanes, before the change
========================================================

Release 1.1's RTL (unchanged, as checked out) was built with
``LANES = 8`` and run through the nine testbench runs, and the workload
once more at seeds 2 to 6, before the full-rate derivative was planned
in detail (``make measure-x8``, in ``build/measure_x8``). The
testbench takes no parameter, so the target copies ``rtl/`` and changes
the top's default. A probe bound to the slot sequencer
(``tests/cases/history_probe.sv``) records each channel's largest history
occupancy, the written symbols that no window has taken yet. The
simulator ran each run from reset in four states, with the kit's cell
models for the clock gates and muxes.

1. Results
==========

With release 1.1's testbench (commit 8972d42) every run passed, as the
following table shows. The latency is the
testbench's largest frequency-correction latency of the run, from the
symbol's last sample at the west port to its word, in clk_core cycles.

===================== ====== ============== ================= =====================
run                   result channels       latency (cycles)  history occupancy
===================== ====== ============== ================= =====================
workload, seed 1      pass   8, full load   15                1 on every channel
single                pass   1, full rate   13                1
period_below          pass   1 and 2        12                1
soft_overflow         pass   8              not checked       1
registers             pass   8              not checked       1
resets                pass   8              not checked       1
sparse                pass   8              14                1
mixed, seed 1         pass   8              not checked       1
mixed, seed 2         pass   8              not checked       2 (channels 0, 2)
workload, seed 2      pass   8, full load   14                1
workload, seed 3      pass   8, full load   15                1
workload, seed 4      pass   8, full load   15                1
workload, seed 5      pass   8, full load   17                1
workload, seed 6      pass   8, full load   13                1
===================== ====== ============== ================= =====================

The throughput and decision-feedback figures were 4.00 cycles per symbol
and 4.00 cycles. The period_below run dropped 30 samples at channel 0's
full ring, as predicted.

2. Diagnosis
============

The specification expected about 27 cycles at eight channels from one
output per cycle. No run reproduces it: the largest latency at eight
channels is 17 cycles (seed 5) and at one channel 13. The cause that the
specification names is still the one that binds. At eight channels, full
load and a period of exactly 4.000 samples the interpolator must emit one
output per cycle and has no spare capacity, so each extra output of a
backward timing step delays every channel until a forward step takes one
back, and the latency follows the timing loops' phase excursions. Over
six seeds the workload reached 13 to 17 cycles, one cycle from the
limit at worst, and a bound cannot be derived. The history occupancy
stayed at one or two symbols, so the history banks are not what limits
eight lanes at these rates.

3. With the testbench of the derivative
=======================================

The testbench was then changed from the specification of the derivative
(commit 5b955d5): its workload adds eight channels that are enabled
together and pull their timing phases back by about two samples, its
single run one channel that does the same, and its period_below run an
over-rate part at eight channels after the two-pipe ring rule. The same
target on release 1.1's RTL at eight lanes then gave the following
results.

===================== ====== ================================================================
run                   result failing line or figure
===================== ====== ================================================================
workload, seeds 1-6   fail   "frequency word 19 cycles after the last sample" and up to 35
                             cycles in the eight-channel pull-in case (32 to 35 over seeds)
single                pass   14 cycles with a pull-back of 1.94 samples
period_below          fail   "frequency word -698, expected -699" once channel 0's ring
                             fills: the one-pipe front end does not follow the two-pipe
                             ring rule that the testbench now applies at eight lanes
other six runs        pass
===================== ====== ================================================================

Eight channels that pull in together each add outputs while no pipe has
spare capacity, and the backlog adds up to 32 to 35 cycles of latency,
as the plan expected (about 27). One channel alone stays at 14 cycles.

4. What followed
================

The specification's sections 5.3 and 15.2 give these figures, and the
full-rate derivative keeps its plan of two issue pipes, which leaves
about half of the front end's capacity spare at full load (specification,
section 15.7).

5. Not run
==========

The first set of runs has no pull-in from a large timing error, and no
over-rate case at eight channels, which the testbench did not have then.
