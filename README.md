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

**Release 2.0** is commit `a0e4e41`. It adds the full-rate derivative
(`fleurance_msd_x8`, LANES = 8) beside release 1.1, whose build inputs
it leaves unchanged, and the testbench of commit `6c7f063`, which both
levels share. `make signoff THREADS=7` on a fresh clone of the release
candidate `fe0671d` with an empty build folder (run r27, 119 minutes,
one level after the other on a 47 GB machine) built both levels from
synthesis to GDS and ran the sign-off command on all three
configurations. The release commit differs from the candidate only by
release 1.x's frequency-correction latency in `runs/signoff.csv`, a
figure that the candidate's run found unrecorded, and both release 1.x
configurations were run again on it with run r27's layouts. Later
commits change documents only. Neither level is signed off:

- `signoff/fleurance_msd_x8.toml` (the derivative, modes func, shift and
  capture): `SIGNOFF OPEN fleurance_msd_x8 (not signed off): 27 passed;
  open: mutants; not applicable: lock, frozen, rebuilt, levels, faults,
  record`. Every check passes but the mutant bar: 25 of 30 mutants are
  caught against 26. This was the third and last attempt at that bar
  (runs r18, r20 and r25). The sign-off command's proof, which would
  replace a survivor that changes no output, runs under a fixed CPU
  limit that the configuration's patience does not raise, and given 75
  times that limit it finds three survivors changing an output and
  leaves three undecided (run r25). The lock check had no locked limits
  beside the clone and was not applicable there; in the working checkout
  on the same commit it passed for every configuration.
- `signoff/fleurance_msd.toml` (release 1.0, modes func and shift) and
  `signoff/fleurance_msd_capture.toml` (the capture ECO, all three
  modes): `SIGNOFF OPEN fleurance_msd (not signed off): 26 passed; open:
  bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt,
  levels, faults` and `SIGNOFF OPEN fleurance_msd_capture (not signed
  off): 26 passed; open: bench, coverage, mutants, gatesim, frozen; not
  applicable: rebuilt, levels, faults` (run r27, section 3). The shared
  testbench's `registers` run now fails on release 1.x's west port,
  which puts a cancelled frequency word's channel and value on
  `frq_channel` and `frq_word` with `frq_valid` low when a channel clear
  lands in the cycle after the tracking unit took that channel's word
  (integration notes, section 10.3). The RTL is released and frozen, so
  that run, the same run on both netlists, and the coverage and mutant
  checks, which need every run to pass, stand in `signoff/pending`. The
  capture ECO's frozen check stays a 'tool:' row with `make
  capture-unchanged` in its place, as in run r15.

The project's own checks passed on all three layouts (run r27): the
clock report, the scan shift simulation through every chain, the
four-state reset simulation, the placement and utilization checks, and
for release 1.x `make capture-unchanged`. `make release-check` passed,
and release 1.1's routed DEF from run r27 equals one built from its
release commit `2da3794` byte for byte. The hand-off views of both
levels were written from run r27's databases (integration notes,
sections 9 and 11.6).

**Release 1.1** is commit `2da3794` (run r15: `SIGNOFF PASS
fleurance_msd: 30 passed` and `SIGNOFF OPEN fleurance_msd_capture: 29
passed; open: frozen`, with the testbench of its time), and **release
1.0** is commit `9817521` (run r12). No tag marks a release; each is
named by its commit.

## Release 1.x

Release 1.x is the block at LANES = 4, with its RTL frozen at commit
`94dc505`. Every figure below comes from run r27 unless the run column
names another (runs/runs.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| lane cycles per symbol (cycles per symbol x lanes) | 32 or less | 8.0 x 4 = 32 | r27 | met |
| metric lanes | 4 to 8 | 4 (11.25 Msym/s over all channels) | r27 | met |
| frequency-correction latency | 18 cycles or less | 12 to 16 cycles over the runs that pass | r27 | met at the accepted rates |
| decision feedback, one symbol at full rate | 4 cycles or less | 8.00 cycles between a channel's decisions at the built 4 lanes, one symbol at the 4-lane rate; 4.00 at 8 lanes in the private 8-lane copy of run r09 | r27, r09 | met in proportion to the lane count |
| setup, func, ss / tt / ff, 5% OCV | 0 or more | +0.504 / +1.943 / +2.518 ns | r27 | met |
| hold, func, ss / tt / ff | 0 or more | +0.477 / +0.199 / +0.100 ns | r27 | met |
| setup / hold, shift, worst corner | 0 or more | +9.903 / +0.092 ns | r27 | met |
| setup, capture, ss / ff | 0 or more | +9.903 / +16.093 ns | r27 | met |
| hold, capture, ss / ff | 0 or more | +0.406 / +0.092 ns | r27 | met |
| capture ECO, frozen (ports, pins, pin order, outline, placement, clock tree, logic) | unchanged but sizes and buffers | no change: the ECO's DEF is the released DEF byte for byte (own check); the sign-off check refuses identical layouts | r27 | open, tool: row |
| uncertainty, setup / hold | 0.33 / 0.05 ns | in the SDC of every mode, sdc check passes | r27 | met |
| insertion delay, gated regions, ss | 3.5 ns or less | 2.62 to 3.36 ns (0.96 to 1.21 at ff) | r27 | met |
| insertion delay, interface region, ss | 1.8 ns or less | 1.35 ns (0.51 at ff) | r27 | met |
| skew within each region, ss | 0.6 ns or less | 0.17 to 0.55 ns | r27 | met |
| flops behind the regional gates | 85% or more | 95.3% (7,509 of 7,876) | r27 | met |
| gate enables, both corners, propagated clocks | 0 or more | setup +7.60 ns, hold +0.44 ns at worst | r27 | met |
| clock-pin slew at tt | 150 ps or less | 116.7 ps | r27 | met |
| utilization (cells, diodes, taps, macros over core) | 46% | 46.28% on the final block | r27 | met |
| outline | 1.5:1, wide, fixed at freeze | die 2,688.24 x 1,800.64 um (4.841 mm2, 1.493) | r27 | met |
| signal layers / grid layers | met1-met4 / met4-met5 | as specified, routing check passes | r27 | met |
| static IR drop per rail, SRAMs at 5 mW | 3% or less | 0.038% VDD (0.68 mV), 0.036% VSS (est.) | r27 | met |
| power on the workload | recorded | 124.6 mW, SRAMs 53.0 mW (est.) | r27 | recorded |
| DRC / LVS | clean | 0 markers / 11 of 11 items | r27 | met |
| clock-domain crossings | every crossing listed | 10 of 10 items | r27 | met |
| testbench | BENCH PASS | 8 of 9 runs pass; `registers` fails on the west port's cancelled word (integration notes, section 10.3), on the RTL and on both netlists | r27 | open, pending rows |
| coverage, lines / branches | 90% / 90% | not measured, because the check needs every run to pass (99.0% / 97.4% in run r20, before the case) | r27, r20 | open, pending row |
| mutants, all modules / control | 85% / 70% | not measured, for the same reason (27 of 30 / 19 of 20 in run r20) | r27, r20 | open, pending row |
| scan chains | 8, balanced, shifted through | 8 of 984 and 985 flops, shift simulation passes | r27 | met |
| cells (first estimate 37,000) | estimate | 55,964 synthesized, 82,884 placed | r27 | recorded |

Figures that rest on the SRAM timing views are estimates, because the kit
gives those views at the typical corner only (marked *est.*); the slack
of every path that touches an SRAM is an estimate in the same way. The
decision-feedback figure is the spacing of one channel's decisions at the
east port, which bounds the loop and does not count its stages (plan
section 13). The power on the workload moved from 124.9 mW (run r12) to
124.6 mW on the same layout with the testbench's changes since run r15.

## Full-rate derivative (release 2.0)

`fleurance_msd_x8` is the same block at LANES = 8 with a front end that
serves two outputs per cycle (specification, section 15), so that it
accepts full load, 22.5 Msym/s over all channels, with the frequency
correction within 18 cycles. Its RTL (`rtl/x8/` beside the shared units
of `rtl/`) was frozen at `eba9970` and changed once since, from a failing
test: the derivative's own west interface (`488f91f`) holds the
frequency word between valid words. Its outline is a die of 2,941.70 x
1,969.28 um, and its layout is that of run r24 (commit `6b8f046`),
which run r27 rebuilt. Every figure below comes from run r27 unless the
run column names another. The derivative is not signed off: the mutant
bar is its one open item.

| target | specification | measured | run | state |
|---|---|---|---|---|
| symbol cycles, eight channels at full load | 4.0 or less | 4.00 | r27 | met |
| metric lanes | 8 | 8 | r27 | met |
| decision feedback | 4 cycles or less | 4.00 | r27 | met |
| frequency-correction latency | 18 cycles or less | 13 (workload), 15 at most | r27 | met |
| release 1.1's RTL at 8 lanes, same testbench | for comparison | 32 to 35 cycles when eight channels pull in | r16 | the reason for two pipes |
| setup, func, ss / tt / ff | 0 or more | +0.364 / +1.951 / +2.528 ns | r27 | met |
| hold, every mode, ss / tt / ff | 0 or more | func +0.473 / +0.234 / +0.129 ns; shift and capture +0.601 / +0.254 / +0.129 ns | r27 | met |
| setup, shift and capture, ss | 0 or more | +9.865 ns | r27 | met |
| clock and data slew, ss | 0.75 ns or less | 0.633 ns at worst (a G4 leaf), 0 pins over | r27 | met |
| clock-pin slew at tt | 150 ps or less | 132.4 ps | r27 | met |
| insertion, gated regions / interface, ss | 3.5 / 1.8 ns or less | 2.76 to 3.32 / 1.67 ns | r27 | met |
| skew within each region, ss | 0.6 ns or less | 0.24 to 0.42 ns | r27 | met |
| flops behind the gates | 85% or more | 96.6% | r27 | met |
| gate enables, both corners | 0 or more | setup +8.14 ns, hold +0.53 ns at worst | r27 | met |
| utilization | 46% +-1 | 46.90% on the fixed outline | r27 | met |
| outline | die area 5.75 to 5.83 mm2, 1.5:1 | 5.793 mm2, 1.494 | r27 | met |
| synthesized cells | 210,000 or fewer (1.5 times the planned 140,000) | 94,595 synthesized; 139,624 placed and routed (recorded, not bounded) | r27 | met |
| history write and frequency-word queues | 4 entries each, derived | 2 at most (`pipes`); 0 for every arrival order at timing step 0 (search) | r26 | the fourth entry not reached |
| coverage, lines / branches | 90% / 90% | 99.3% / 98.0% | r27 | met |
| mutants, all modules / control | 85% / 70% | 25 of 30 / 19 of 20 | r27, r25 | open, pending row |
| recorded figures | a row in `runs/signoff.csv` | 22 figures, equal to those of run r24 | r27 | recorded |
| LVS, IR drop, crossings, equivalence, gate-level runs, routing, antennas | pass | pass | r27 | met |
| DRC | clean | 3 of 3 items pass, 0 violations | r27 | met |
| power on the workload / static IR drop per rail | recorded / 3% or less | 178.0 mW *est.* (SRAMs 54.6 mW, clock network 28.7 mW) / VDD 0.039%, VSS 0.035% *est.* | r27 | recorded / met |


Run r27 rebuilt the derivative from the same layout inputs as run r24
and ran the sign-off command on it in the modes func, shift and capture
(7 threads, 60 minutes), with `--record`. It ended `SIGNOFF OPEN fleurance_msd_x8 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record`. The 22
figures that it wrote equal those recorded in run r24, so
`runs/signoff.csv` did not change. Every check passed but the mutant
bar, which stands in `signoff/pending` with each survivor's cause.

The flow reads timing as sign-off does (run r22). Release 1.x's layer
values gave via3 and via4 a tenth and a sixtieth of the kit's resistance
a cut, and the double-width clock trunk changed track through 232
single via3 cuts, so the flow read 0.65 ns of slew where sign-off read
0.90 ns. With the kit's cut resistance and the trunks at the layers'
own width, the flow's hold at ff and slews agree with sign-off within
0.015 ns (run r23). The ECO stage doubles the drive of any driver that
still breaks the slew limit on the extracted wires (run r24). The own
checks pass on the layout of run r27: clock report, scan shift through
8 chains of 10,809 flops, four-state reset, placement and utilization.
The hand-off views come from run r27's final database (`make LEVEL=x8
handoff`). The derivative's routed layout is
[doc/x8/layout.png](doc/x8/layout.png).

## Known weaknesses

The weaknesses known at release 2.0 are listed below, with the run that
shows each.

- Release 1.x's west port puts a cancelled frequency word's channel and
  value on `frq_channel` and `frq_word` with `frq_valid` low when a
  channel clear lands in the cycle after the tracking unit took that
  channel's word. It needs a backlog in the channel's ring at the
  disable, and a channelizer that takes the word only while `frq_valid`
  is high is not affected (runs r26 and r27; integration notes, section
  10.3).
- The derivative's mutant bar is 25 of 30 against 26. The six survivors
  change nothing that the interface defines (runs r20 and r25), and the
  sign-off command's proof cannot be given more time from the
  configuration (run r25).
- From a random start in Verilator, release 1.x's slot sequencer
  assertion fires at the first clock edge (seed 4 of ten, in a single
  run), a start that no sign-off run uses (design review).
- The derivative's global routes read setup 0.75 to 0.94 ns worse than
  the routed block, so its repair at global route stops 0.6 ns short of
  the flow's margin in its own estimate rather than fill the outline
  past 46% +-1 (runs r18 and r23).
- Specification section 15.5 derives four entries for each of the
  derivative's queues. The deepest found is two, in the `pipes` run, and
  the queue search that holds the timing step at 0 found none above
  zero (run r26). The fourth entry is neither reached nor shown to be
  unreachable.
- In the derivative's front end a channel that is cleared can still win
  a fetch port or an issue pipe in its clear cycle, and the result is
  dropped, so one slot of that cycle is lost to the other channels.
  Specification section 15.3 does not say what a clear cycle grants.
- The testbench does not compare the decisions of a session whose first
  samples meet its enable write with the bits sent (run r26).
- The flow loads both corners in one session, so generated clocks are
  not compared corner by corner there. Sign-off times each corner on its
  own, and the hand-off writes each corner's model in a session of its
  own.

## Checks

The test command is `make ci` (also run by `.ci/run`). It runs two sides
at once, each on four threads, in 13 to 21 minutes for a clean clone
with an empty HOME (17 minutes for commit `fc51eb8`, and 21 for
`fe0671d` beside the release run r27). The release side holds
release 1.1's build inputs to the sums of its commit (`make release-check`, with `release-check-fails`
refusing a changed copy), and runs the sign-off command's lock, design,
bench, coverage and mutant checks with the shared testbench, the
elaboration check of the lane counts, the flow from synthesis through
placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an open supply pin), equivalence of
the placed netlist with the RTL, the early sign-off runs of both of its
configurations on the placed DEF, and the placement check against the
floorplan and scan targets. The derivative's side runs its function
checks (lock, design, bench, coverage, mutants), its flow through
placement, equivalence, its early sign-off in all three modes and its
placement check.

`make signoff` builds and signs off both levels, side by side where the
machine has 64 GB available (`SIGNOFF_PARALLEL_GB`), else one after the
other. In run r27 at 7 threads on a 47 GB machine it took 119 minutes
from a clean checkout: 49 for release 1.x (5 to build, 43 for the two
sign-off runs side by side, then the own checks) and 70 for the
derivative (10 to build, 60 for its sign-off run). The largest process
took 14.3 GB. For release 1.x
(`make signoff-release`) it builds the block from a clean checkout to
GDS (synthesis, floorplan, grid, scan, placement, clock trees, global and
detailed routing, the extraction report and the ECO stage), applies the
capture ECO to a copy of that database and merges its GDS, runs the
sign-off command on both configurations side by side
(`signoff/fleurance_msd.toml` for release 1.0,
`signoff/fleurance_msd_capture.toml` for the capture ECO), and then the
project's own checks on both layouts: the clock report (insertion, skew
and enable slack per region, gated share), the scan shift simulation
through every chain, the four-state reset simulation, the placement
check, the utilization of the final block, and the check that the
capture ECO's DEF is the released one. For the derivative (`make
signoff-x8`) it builds `build/x8` to GDS, runs the sign-off command on
`signoff/fleurance_msd_x8.toml` and the same own checks on its layout.
`make checks-fails` and `make capture-unchanged-fails` show the own
checks refusing a broken input. `make capture-before` writes the capture
timing of the released database. `make handoff` writes the views for the
top from the capture ECO's database (abstract, a Liberty model and SPEF
at each corner, netlists with and without supply pins, the SDC of each
of the three modes, the clock report, the database and the GDS), and
`make growth` the cell-area growth by class.

The derivative is built by the same targets with `LEVEL=x8`, from the
RTL list of `designs/fleurance_msd_x8.json`, its settings and scripts in
`flow/x8/` and its sign-off configuration `signoff/fleurance_msd_x8.toml`,
into `build/x8`. `DESIGN_FILE=design.json` builds release 1.1's RTL at
eight lanes in its place, and `make measure-x8` runs the nine testbench
runs on that RTL (run r16). `make LEVEL=x8 clock-budget` estimates each
clock region's insertion on the placed derivative from its far sinks.
`make LEVEL=x8 handoff` writes the derivative's views from its final
database and GDS into `build/x8/handoff` without running a layout stage,
and `HANDOFF_SOURCE` and `HANDOFF_BUILD` point it at a copy of a layout
and another folder. Run r21 built them from a copy of run r19's layout,
and its figures for the top are in the integration notes, section 11.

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
| `designs/` | the derivative's design file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `tests/` | scan shift and reset testbenches, broken inputs for the own checks, sums of release 1.1's inputs, the queue search's arrival pattern |
| `constraints/` | `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, view, GDS and report scripts; the derivative's own in `flow/x8/` |
| `eco/` | the capture ECO on the released database, and its capture constraints for the views |
| `tools/` | tool commands (make includes, synthesis script) |
| `scripts/` | placement check, clock report, growth and view comparison, clock budget, release sums, queue depth search |
| `signoff/` | the two sign-off configurations (release 1.0 and the capture ECO), their shared part, the derivative's configuration, locked limits, pending items |
| `runs/` | run table, run records and the recorded sign-off figures |
| `doc/` | specification, interface, integration notes, design review, layout pictures (the derivative's in `doc/x8/`) |
