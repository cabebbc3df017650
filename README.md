# Fleurance-MSD

Fleurance-MSD is the multi-symbol noncoherent PCM/FM detector of an
eight-channel telemetry receiver (IRIG 106, binary CPFSK, h = 0.7), on
sky130 at 90 MHz. It interpolates channelized samples to four per symbol,
correlates each symbol with four reference waveforms, decides each symbol
over a five-symbol window in its metric lanes, returns a frequency
correction word per symbol to the channelizer, and hands 8-bit soft
decisions to the frame synchronizer through an asynchronous FIFO. It is one
flat block with seven SRAMs, four clocks, three modes (functional, scan
shift and scan capture) and a clk_core trunk with one ungated and four
gated regions.

![Routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers
and reset rules are in [doc/interface.rst](doc/interface.rst), the notes
for the top are in [doc/integration.rst](doc/integration.rst), and the
review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.5** (release 1.x, LANES = 4) and **release 2.2** (the
full-rate derivative, LANES = 8) are laid out from commit `90a79b0`
(the derivative's layout inputs are the same from `224b15e` on). Run r36
ran the sign-off command on both layouts in the working checkout with
`--record`:

- `signoff/fleurance_msd_spares.toml` (release 1.5, modes func, shift
  and capture, on the layout with spares): `SIGNOFF PASS
  fleurance_msd_spares: 30 passed; not applicable: rebuilt, levels,
  faults, record`. Release 1.5 is signed off; no pending row. Its own
  checks passed: the clock report beside the spare stage's start, the
  scan shift with the spare flops counted apart, the four-state reset,
  placement, utilization and the spare check.
- `signoff/fleurance_msd_x8.toml` (release 2.2): `SIGNOFF OPEN
  fleurance_msd_x8 (not signed off): 28 passed; open: mutants; not
  applicable: frozen, rebuilt, levels, faults, record`. The gate-level
  runs pass, 24 of 24 items. The mutant bar (25 of 30 against 26) stands
  in `signoff/pending`, so the derivative is not signed off. Its own
  checks passed: clock report, scan shift through 8 chains of 10,811
  flops, the four-state reset, the core reset across FIFO pushes, the
  reset boundary, placement and utilization.

Release 1.4 and 2.1 (commit `467cd9f`) are superseded by release 1.5 and
2.2. Release 1.0 to 1.3 and release 2.0 are superseded too. Their build
inputs check (`make release-check`), the capture ECO's unchanged check and
release 1.2's ECO (`tools/west.mk`, `eco/west/`,
`scripts/eco_cones.py`, `designs/fleurance_msd_west.json`) are no
longer part of the build or CI; they stay in the tree and run at commit
`9ab215a` (release 1.3), as do the configurations
`signoff/fleurance_msd.toml`, `fleurance_msd_capture.toml` and
`fleurance_msd_west.toml`, whose pending rows describe those releases.
No tag marks a release; each is named by its commit.

## Release 1.x

Release 1.5 is built by the flow from synthesis, then the capture stage
(`eco/capture.tcl`, which times capture beside func and shift and
repairs it; it found nothing to repair), then the spare stage
(`eco/spares`, specification, section 17) on the capture stage's
database. Every figure below is from run r36 unless the run column names
another (runs/runs.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| lane cycles per symbol (cycles per symbol x lanes) | 32 or less | 8.0 x 4 = 32 | r36 | met |
| metric lanes | 4 to 8 | 4 (11.25 Msym/s over all channels) | r36 | met |
| frequency-correction latency | 18 cycles or less | 15 cycles at most over the runs | r36 | met at the accepted rates |
| periods the timing loop follows at the reset gains | stated | 4.000 to 4.012 samples (interface, section 2) | r32 | stated |
| setup, func, ss / tt / ff, 5% OCV | 0 or more | +0.041 / +1.916 / +2.509 ns | r36 | met |
| hold, func, ss / tt / ff | 0 or more | +0.617 / +0.246 / +0.134 ns | r36 | met |
| setup, shift and capture, ss / tt / ff | 0 or more | +8.320 / +13.708 / +15.768 ns | r36 | met |
| hold, shift and capture, ss / tt / ff | 0 or more | +0.455 / +0.246 / +0.134 ns | r36 | met |
| clocks: clock-pin slew at tt, port registers within 0.5 ns of the mean | 150 ps; pass | 121.0 ps; 21 of 21 items pass | r36 | met |
| spares, frozen against the capture stage's DEF | no start cell moved, removed or resized; the spare flops the one exception | 7 of 7 items pass | r36 | met |
| spare check (groups, ties, cover, capacity, utilization) | specification, section 17 | every item passes (223 groups, 3,665 spares) | r36 | met |
| utilization (cells, diodes, taps, macros over core) | 46% +-1 | 46.43% with the spares | r36 | met |
| outline | 1.5:1, wide, fixed at freeze | die 2,688.24 x 1,800.64 um (4.841 mm2, 1.493) | r36 | met |
| static IR drop per rail, SRAMs at 5 mW | 3% or less | 0.038% at worst (est.) | r36 | met |
| power on the workload | recorded | 122.6 mW, SRAMs 53.0 mW, leakage 0.068 mW (est.) | r36 | recorded |
| DRC / LVS | clean | 0 violations / 11 of 11 items | r36 | met |
| clock-domain crossings | every crossing listed | 14 of 14 items | r36 | met |
| testbench | every run passes | 10 of 10 runs on the RTL (16 items), `loops` among them; gate level 20 of 20 | r36 | met |
| coverage, lines / branches | 90% / 90% | 99.02% / 98.36% | r36 | met |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | r36 | met |
| equivalence / RTL check | proved | 6 of 6 / 7 of 7 items | r36 | met |
| cells (first estimate 37,000) | estimate | 56,203 synthesized, 86,467 placed with the spares (the sign-off command's counts) | r36 | recorded |

Figures that rest on the SRAM timing views are estimates, because the kit
gives those views at the typical corner only (marked *est.*). The
decision-feedback figure is the spacing of one channel's decisions at
the east port, which bounds the loop and does not count its stages (plan
section 13). [doc/spares/spares.svg](doc/spares/spares.svg) shows the
spare groups over the block.

## Full-rate derivative (release 2.2)

`fleurance_msd_x8` is the same block at LANES = 8 with a front end that
serves two outputs per cycle (specification, section 15), so that it
accepts full load, 22.5 Msym/s over all channels. Its RTL is `rtl/x8/`
beside the shared units of `rtl/`, its outline a die of 2,941.70 x
1,969.28 um. Every figure below is from run r36 unless the run column
names another.

| target | specification | measured | run | state |
|---|---|---|---|---|
| symbol cycles, eight channels at full load | 4.0 or less | 4.00 | r36 | met |
| metric lanes | 8 | 8 | r36 | met |
| decision feedback | 4 cycles or less | 4.00 | r36 | met |
| frequency-correction latency | 18 cycles or less | 13 (workload), 16 at most over the runs | r36 | met |
| release 1.x's RTL at 8 lanes, same testbench | for comparison | no bound: up to 43 cycles while eight channels pull in, 27 for most words once locked at 4.000; one channel 12 cycles plus its lag (15 at most) | r32 | the reason for two pipes |
| setup, func, ss / tt / ff | 0 or more | +0.411 / +1.980 / +2.546 ns | r36 | met |
| hold, func, ss / tt / ff | 0 or more | +0.616 / +0.245 / +0.116 ns | r36 | met |
| setup / hold, shift and capture, ss / tt / ff | 0 or more | +5.692 / +12.295 / +14.914 ns; +0.616 / +0.245 / +0.116 ns | r36 | met |
| clocks: clock-pin slew at tt, port registers within 0.5 ns of the mean | 150 ps; pass | 136.1 ps; 21 of 21 items pass | r36 | met |
| electrical, slack in every mode and corner, crossings | pass | 28 of 28, 72 of 72, 14 of 14 items | r36 | met |
| utilization | 46% +-1 | 46.61% | r36 | met |
| outline | die area 5.75 to 5.83 mm2, 1.5:1 | 5.793 mm2, 1.494 | r36 | met |
| synthesized cells | 210,000 or fewer | 94,802 synthesized; 129,915 placed, by the sign-off command's counts (recorded, not bounded) | r36 | met |
| coverage, lines / branches | 90% / 90% | 99.32% / 98.84% | r36 | met |
| testbench, RTL / gate level | every run passes | 12 of 12 runs on the RTL (18 items); gate level 24 of 24 | r36 | met |
| mutants, all modules / control | 85% / 70% | 25 of 30 / 19 of 20 | r36 | **open, pending row** |
| LVS, DRC, IR drop, equivalence, rtl check, routing, antennas | pass | pass (DRC 0 violations, IR drop 0.039% *est.*) | r36 | met |
| power on the workload | recorded | 177.2 mW *est.* (SRAMs 54.6 mW, clock network 28.9 mW) | r36 | recorded |
| recorded figures | a row in `runs/signoff.csv` | 22 figures, written by run r36 | r36 | recorded |

The hand-off views come from the final database (`make LEVEL=x8
handoff`); they were not rebuilt in runs r33 and r36. The derivative's routed
layout is [doc/x8/layout.png](doc/x8/layout.png).

## Known weaknesses

- The derivative's mutant bar is 25 of 30 against 26. The survivors
  change nothing that the interface defines (runs r25, r35 and r36); the
  sign-off command's proof runs under a fixed CPU limit that the
  configuration's patience does not raise (run r25).
- Runs of equal symbols can leave wrong decisions after them, at a rate
  that grows with the run's length. At the reset gains they follow 0.02%
  of runs of 8, 0.09% of runs of 16, 1.5% of runs of 28 and 42% of runs
  of 64, against 0.01% of stretches of random data alone (interface,
  section 2; run r37).
- The timing loop pulls in from any start phase within 1,000 symbols
  only from an envelope of 1,400 on; below it, from a phase near half a
  symbol, it takes thousands of symbols, and at 725 to 775 it can go on
  slipping (interface, section 2; run r34).
- The timing loop follows periods of 4.000 to 4.012 samples at the reset
  gains (interface, section 2; run r32); above that it slips.
- The `loops` run was not shown to refuse shifts that round towards
  zero, and the latency and period measurements give the same figures
  on the loops before the rounding repair (run r32).
- `frq_valid` falls at once with `rst_core_n`, between clk_core edges,
  and the word registers take the pin's fall on an edge: a fall within
  their setup time can leave part of a word in them, with `frq_valid`
  already low (interface, section 8). The crossing is listed with its
  reason and not verified by the sign-off command; `make power-up`
  tests the power-up only, on the RTL, from unknown start values.
- The core reset's clear still reaches the core's flops through the
  reset tree up to about 10 ns after the edge at ss. The flops outside
  the core reset are protected by the boundary flops, which take the
  reset on the edge; the structural check (`make reset-domains`) holds
  that rule on the synthesized netlists, and the SRAM macros' input
  registers, which it does not trace, may take a changing enable or
  address in the cycle after the reset acts, into an address that the
  reset has made unused (specification, section 10).
- Release 1.5's setup slack at ss is +0.041 ns, on paths from the
  interpolator's phase to the correlator's products, with G3's gate held
  to the trunk reach of 1,200 um (run r36). The flow's own timing read
  -0.178 ns on the same layout. What brings these paths this close was
  not taken apart.
- The flow's extraction reads a long clock trunk's slew lower than the
  sign-off command's (0.738 against 0.831 ns at G3's gate, run r36), so
  the flow's repairs do not see such a miss. Release 1.x's trunk reach of
  1,200 um is the guard (0.613 ns at sign-off); the derivative's trunks
  keep their reach of 1,400 um and read at most 0.45 ns in the flow.
- The layout's area moves by a few tenths of a point from one RTL or
  flow change to the next (46.59% and 45.83% before the spares in two
  builds of nearly the same RTL, run r33), and the spares take about
  0.65 points, so the utilization bound of 47% leaves little room; the
  spare plan's area rule starts from the base of the layout it is
  placed on (specification, section 17).
- The spares serve only paths with setup slack to spare, and the spare
  flop is left out of the cover (specification, section 17).
- No metal-only change has been made with the spares: the procedure of
  the integration notes, section 13.4, is written and not exercised.
- From a random start in Verilator, release 1.x's slot sequencer
  assertion fires at the first clock edge (seed 4 of ten, in a single
  run), a start that no sign-off run uses (design review).
- Specification section 15.5 derives four entries for each of the
  derivative's queues; the deepest found is two (run r26).
- The flow loads both corners in one session, so generated clocks are
  not compared corner by corner there. Sign-off times each corner on its
  own.

## Checks

The test command is `make ci` (also run by `.ci/run`). It runs both
levels at once, each on four threads. The release side runs the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL
with the testbench, the elaboration check of the lane counts, the unit
test of the core reset across FIFO pushes and its refusal of two broken
resets (`make fifo-reset fifo-reset-fails`), the power-up test of the
west port's valid flag from unknown start values and its refusal of a
flag on the core reset alone (`make power-up power-up-fails`), the run
rate test's refusal of a case that drops symbols and its table script's
refusal of a cut log (`make measure-rate-fails`), the flow
from synthesis through placement, equivalence of the placed netlist
with the RTL, the structural check of the core reset's boundary on the
synthesized netlist and its refusal of two broken ones (`make
reset-domains reset-domains-fails`), the early sign-off run in every mode, the
placement check, and then the flow to its final database, the capture
stage, the spare stage, the spare check and its refusal of a broken
layout, the scan rule's refusal of a flop outside the chains and the
sign-off command's equivalence of the netlist with spares. The
derivative's side runs its function checks, the power-up test and its
refusal, its flow through placement, equivalence, the structural check,
its early sign-off in all three modes and its placement check.

`make signoff` signs off both levels, side by side where the machine has
64 GB available (`SIGNOFF_PARALLEL_GB`), else one after the other. For
release 1.x (`make signoff-spares`) it builds the flow from a clean
checkout (synthesis, floorplan, grid, scan, placement, clock trees,
global and detailed routing, the extraction report, the ECO stage), the
capture stage and the spare stage, merges the GDS, counts the nets that
the router touched, runs the sign-off command on
`signoff/fleurance_msd_spares.toml` with `SPARES_SIGNOFF_FLAGS`, and then
the project's own checks: the clock report with each region beside the
spare stage's start, the scan shift simulation through every chain with
the spare flops counted apart, the four-state reset simulation, the
placement and utilization checks and the spare check. For the derivative
(`make signoff-x8`) it builds `build/x8` to GDS, runs the sign-off
command on `signoff/fleurance_msd_x8.toml` with `X8_SIGNOFF_FLAGS` and
the own checks on its layout. `make checks-fails`, `make
spare-check-fails` and `make spares-scan-fails` show the own checks
refusing a broken input. `make spares-handoff` writes the views for the
top and `make spares-compare` compares their port models with those of
the spare stage's start. `make measure-latency`, `measure-periods` and
`measure-overlap` run the measurement tests behind the interface's
figures (run r32). `make measure-pullin` and `measure-runs` run the
tests of the timing loop's pull-in and of single runs of equal symbols
(run r34), and `make measure-rate` the rate of wrong decisions after
runs at random places (run r37, about 1,700 simulations, best with
`MEASURE_JOBS` at the free cores). These tests are
added by `tests/cases/loop_measurements.patch` to a copy of the
testbench, because the testbench is locked.

## Tools

The project needs the sign-off command `signoff`, which judges the design,
and the synthesis, layout, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst). OpenROAD
draws the layout pictures, KLayout merges the GDS, and Verilator runs the
testbench inside the sign-off command. The kit is sky130A with
sky130_fd_sc_hd and the sky130 SRAM macros, found through `PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `fleurance_msd`; the derivative's own units and top in `rtl/x8/` |
| `designs/` | the derivative's design file (release 1.x's is `design.json`); release 1.2's, which runs at `9ab215a` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `tests/` | scan shift, reset and FIFO reset testbenches, broken inputs for the own checks, the queue search's arrival pattern; release 1.1's input sums, which run at `9ab215a` |
| `constraints/` | `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, view, GDS and report scripts; the derivative's own in `flow/x8/` |
| `eco/` | the capture stage and its capture constraints for the views; the spare plan and stage in `eco/spares/`; release 1.2's ECO stage in `eco/west/` (runs at `9ab215a`; its figure script serves the spare stage) |
| `tools/` | tool commands (make includes, synthesis script) |
| `scripts/` | placement check, clock report and its comparison, reset boundary check, growth and view comparison, clock budget, queue depth search, net count, model comparison, area picture, the spare plan's detour table, plan reader, kept wiring, spare check and spare picture; release 1.1's sums and release 1.2's cone extraction, which run at `9ab215a` |
| `signoff/` | the sign-off configurations of release 1.x with spares and of the derivative, their shared part, locked limits, pending items; those of release 1.0, 1.1 and 1.2, which run at `9ab215a` |
| `runs/` | run table, run records and the recorded sign-off figures |
| `doc/` | specification, interface, integration notes, design review, layout pictures (the derivative's in `doc/x8/`), the spare picture and detour table in `doc/spares/`, release 1.2's west area in `doc/release_1_2/` |
