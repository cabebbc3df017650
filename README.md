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

**Release 1.4** (release 1.x, LANES = 4) and **release 2.1** (the
full-rate derivative, LANES = 8) are commit `467cd9f`. Both levels
were laid out anew from the current RTL, which mends three faults of
release 1.3 and 2.0 (run r32): the timing and frequency loops' shifts
round to nearest (specification, sections 2, 5.1 and 5.2), the core
reset is asserted on clk_core edges and the flops that feed the FIFO's
write side, the clock-gate latches and the west port take it on the
clock edge (specification, section 10), and the register bank keeps its
read data through a core reset (interface, section 8). Run r33 ran the
sign-off command on both layouts in the working checkout with
`--record`:

- `signoff/fleurance_msd_spares.toml` (release 1.4, modes func, shift
  and capture, on the layout with spares): `SIGNOFF PASS
  fleurance_msd_spares: 30 passed; not applicable: rebuilt, levels,
  faults, record`. Release 1.4 is signed off; no pending row. Its own
  checks passed: the clock report beside the spare stage's start, the
  scan shift with the spare flops counted apart, the four-state reset,
  placement, utilization and the spare check.
- `signoff/fleurance_msd_x8.toml` (release 2.1): `SIGNOFF FAIL
  fleurance_msd_x8 (not signed off): 27 passed; failed: gatesim; open:
  mutants`. The mutant bar (25 of 30 against 26) stands in
  `signoff/pending`. The gate-level runs fail on the final netlist from
  one random start (seed 1). Run r35 found the cause: at power-up the
  testbench judges the west port at the first clk_core edge, where the
  port, which takes the core reset on the clock edge, still shows the
  start values of its registers as a word of channel 0. The interface
  lets a word leave at the first two edges after `rst_core_n` falls
  (section 8), and the testbench is locked, so the mend is a west port
  whose `frq_valid` is low from the first edge of power-up, at both
  levels. It is not made. The item stands in `signoff/pending` with
  that reason (`--only gatesim` then gives `OPEN gatesim 12 of 24
  items passed`, run r35), and the derivative is not signed off.

Release 1.0 to 1.3 and release 2.0 are superseded. Their build inputs
check (`make release-check`), the capture ECO's unchanged check and
release 1.2's ECO (`tools/west.mk`, `eco/west/`,
`scripts/eco_cones.py`, `designs/fleurance_msd_west.json`) are no
longer part of the build or CI; they stay in the tree and run at commit
`9ab215a` (release 1.3), as do the configurations
`signoff/fleurance_msd.toml`, `fleurance_msd_capture.toml` and
`fleurance_msd_west.toml`, whose pending rows describe those releases.
No tag marks a release; each is named by its commit.

## Release 1.x

Release 1.4 is built by the flow from synthesis, then the capture stage
(`eco/capture.tcl`, which times capture beside func and shift and
repairs it; it found nothing to repair), then the spare stage
(`eco/spares`, specification, section 17) on the capture stage's
database. Every figure below is from run r33 unless the run column names
another (runs/runs.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| lane cycles per symbol (cycles per symbol x lanes) | 32 or less | 8.0 x 4 = 32 | r33 | met |
| metric lanes | 4 to 8 | 4 (11.25 Msym/s over all channels) | r33 | met |
| frequency-correction latency | 18 cycles or less | 15 cycles at most over the runs | r33 | met at the accepted rates |
| periods the timing loop follows at the reset gains | stated | 4.000 to 4.012 samples (interface, section 2) | r32 | stated |
| setup, func, ss / tt / ff, 5% OCV | 0 or more | +0.453 / +1.922 / +2.514 ns | r33 | met |
| hold, func, ss / tt / ff | 0 or more | +0.575 / +0.218 / +0.116 ns | r33 | met |
| setup, shift and capture, ss / tt / ff | 0 or more | +5.954 / +12.392 / +14.954 ns | r33 | met |
| hold, shift and capture, ss / tt / ff | 0 or more | +0.454 / +0.218 / +0.116 ns | r33 | met |
| clocks: clock-pin slew at tt, port registers within 0.5 ns of the mean | 150 ps; pass | 118.9 ps; 21 of 21 items pass | r33 | met |
| spares, frozen against the capture stage's DEF | no start cell moved, removed or resized; the spare flops the one exception | 7 of 7 items pass | r33 | met |
| spare check (groups, ties, cover, capacity, utilization) | specification, section 17 | every item passes | r33 | met |
| utilization (cells, diodes, taps, macros over core) | 46% +-1 | 46.29% with the spares | r33 | met |
| outline | 1.5:1, wide, fixed at freeze | die 2,688.24 x 1,800.64 um (4.841 mm2, 1.493) | r33 | met |
| static IR drop per rail, SRAMs at 5 mW | 3% or less | 0.038% at worst (est.) | r33 | met |
| power on the workload | recorded | 122.4 mW, SRAMs 53.0 mW, leakage 0.068 mW (est.) | r33 | recorded |
| DRC / LVS | clean | 0 violations / 11 of 11 items | r33 | met |
| clock-domain crossings | every crossing listed | 13 of 13 items | r33 | met |
| testbench | every run passes | 10 of 10 runs on the RTL (16 items), `loops` among them; gate level 20 of 20 | r33 | met |
| coverage, lines / branches | 90% / 90% | 99.01% / 98.34% | r33 | met |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | r33 | met |
| equivalence / RTL check | proved | 6 of 6 / 7 of 7 items | r33 | met |
| cells (first estimate 37,000) | estimate | 55,377 synthesized (the sign-off command's count), 83,157 placed with the spares | r33 | recorded |

Figures that rest on the SRAM timing views are estimates, because the kit
gives those views at the typical corner only (marked *est.*). The
decision-feedback figure is the spacing of one channel's decisions at
the east port, which bounds the loop and does not count its stages (plan
section 13). [doc/spares/spares.svg](doc/spares/spares.svg) shows the
spare groups over the block.

## Full-rate derivative (release 2.1)

`fleurance_msd_x8` is the same block at LANES = 8 with a front end that
serves two outputs per cycle (specification, section 15), so that it
accepts full load, 22.5 Msym/s over all channels. Its RTL is `rtl/x8/`
beside the shared units of `rtl/`, its outline a die of 2,941.70 x
1,969.28 um. Every figure below is from run r33.

| target | specification | measured | run | state |
|---|---|---|---|---|
| symbol cycles, eight channels at full load | 4.0 or less | 4.00 | r33 | met |
| metric lanes | 8 | 8 | r33 | met |
| decision feedback | 4 cycles or less | 4.00 | r33 | met |
| frequency-correction latency | 18 cycles or less | 13 (workload), 16 at most over the runs | r33 | met |
| release 1.x's RTL at 8 lanes, same testbench | for comparison | no bound: up to 43 cycles while eight channels pull in, 27 for most words once locked at 4.000; one channel 12 cycles plus its lag (15 at most) | r32 | the reason for two pipes |
| setup, func, ss / tt / ff | 0 or more | +0.414 / +1.979 / +2.541 ns | r33 | met |
| hold, func, ss / tt / ff | 0 or more | +0.625 / +0.254 / +0.125 ns | r33 | met |
| setup / hold, shift and capture, ss / tt / ff | 0 or more | +8.105 / +13.628 / +15.779 ns; +0.625 / +0.254 / +0.125 ns | r33 | met |
| clocks: clock-pin slew at tt, port registers within 0.5 ns of the mean | 150 ps; pass | 136.0 ps; 21 of 21 items pass | r33 | met |
| electrical, slack in every mode and corner, crossings | pass | 28 of 28, 72 of 72, 13 of 13 items | r33 | met |
| utilization | 46% +-1 | 46.73% | r33 | met |
| outline | die area 5.75 to 5.83 mm2, 1.5:1 | 5.793 mm2, 1.494 | r33 | met |
| synthesized cells | 210,000 or fewer | 92,626 synthesized; 137,143 placed (recorded, not bounded) | r33 | met |
| coverage, lines / branches | 90% / 90% | 99.32% / 98.83% | r33 | met |
| testbench, RTL / gate level | every run passes | 12 of 12 runs on the RTL (18 items); gate level 12 of 24: the final netlist fails every run from seed 1, at the west port's power-up values | r33, r35 | **open, pending row** |
| mutants, all modules / control | 85% / 70% | 25 of 30 / 19 of 20 | r33 | **open, pending row** |
| LVS, DRC, IR drop, equivalence, rtl check, routing, antennas | pass | pass (DRC 0 violations, IR drop 0.039% *est.*) | r33 | met |
| power on the workload | recorded | 177.0 mW *est.* (SRAMs 54.5 mW, clock network 28.3 mW) | r33 | recorded |
| recorded figures | a row in `runs/signoff.csv` | 22 figures, written by run r33 | r33 | recorded |

The hand-off views come from the final database (`make LEVEL=x8
handoff`); they were not rebuilt in run r33. The derivative's routed
layout is [doc/x8/layout.png](doc/x8/layout.png).

## Known weaknesses

- At power-up the west port shows the start values of its registers at
  the first two clk_core edges after `rst_core_n` falls (interface,
  section 8), and the locked testbench judges the first one: the
  derivative's final netlist fails every gate-level run from random
  start seed 1 (runs r33 and r35, pending row). The RTL mend is not
  made.
- The derivative's mutant bar is 25 of 30 against 26. The survivors
  change nothing that the interface defines (runs r25 and r35); the
  sign-off command's proof runs under a fixed CPU limit that the
  configuration's patience does not raise (run r25).
- With the words applied at the reset gains, decisions stay right after
  runs of up to 28 equal symbols; longer runs must be randomized in the
  data (interface, section 2; run r34).
- The timing loop pulls in from any start phase within 1,000 symbols
  only from an envelope of 1,400 on; below it, from a phase near half a
  symbol, it takes thousands of symbols, and at 725 to 775 it can go on
  slipping (interface, section 2; run r34).
- The timing loop follows periods of 4.000 to 4.012 samples at the reset
  gains (interface, section 2; run r32); above that it slips.
- The `loops` run was not shown to refuse shifts that round towards
  zero, and the latency and period measurements give the same figures
  on the loops before the rounding repair (run r32).
- The core reset's clear still reaches the core's flops through the
  reset tree up to about 10 ns after the edge at ss. The flops outside
  the core reset are protected by the boundary flops, which take the
  reset on the edge; the structural check (`make reset-domains`) holds
  that rule on the synthesized netlists, and the SRAM macros' input
  registers, which it does not trace, may take a changing enable or
  address in the cycle after the reset acts, into an address that the
  reset has made unused (specification, section 10).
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
resets (`make fifo-reset fifo-reset-fails`), the flow from synthesis
through placement, equivalence of the placed netlist with the RTL, the
structural check of the core reset's boundary on the synthesized netlist
and its refusal of a broken one (`make reset-domains
reset-domains-fails`), the early sign-off run in every mode, the
placement check, and then the flow to its final database, the capture
stage, the spare stage, the spare check and its refusal of a broken
layout, the scan rule's refusal of a flop outside the chains and the
sign-off command's equivalence of the netlist with spares. The
derivative's side runs its function checks, its flow through placement,
equivalence, the structural check, its early sign-off in all three
modes and its placement check.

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
tests of the timing loop's pull-in and of runs of equal symbols (run
r34), which `tests/cases/loop_measurements.patch` adds to a copy of the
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
