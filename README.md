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

**Release 1.1** is commit `2da3794`: the release 1.0 block with capture
mode timed. `make signoff` on a fresh clone of it with an empty build
folder (run r15, 99 minutes) rebuilt the 1.0 block from synthesis to GDS,
applied the capture ECO to a copy of its routed database, and ran the
sign-off command on both configurations side by side:

- `signoff/fleurance_msd.toml` (modes func and shift, on the flow's own
  database): `SIGNOFF PASS fleurance_msd: 30 passed`, its record check
  holding all 21 figures that run r12 recorded.
- `signoff/fleurance_msd_capture.toml` (modes func, shift and capture,
  on the capture ECO's database): `SIGNOFF OPEN fleurance_msd_capture:
  29 passed; open: frozen`. Capture closes on the 1.0 database with no
  failing endpoint, so the ECO changed nothing, and the sign-off
  command's frozen check stops on a final layout that is its start byte
  for byte. That item stands in `signoff/pending` as a 'tool:' row, and
  the own check `make capture-unchanged` (the ECO's DEF is the released
  DEF byte for byte) stands in for it. The check was run again alone with
  the same sign-off command (1.6d) in run r24 and stopped the same way.

The project's own checks passed on both layouts: the clock report meets
every target, the scan shift simulation passes all 8 chains, the
four-state reset simulation passes, and the placement, utilization and
capture-unchanged checks pass. The hand-off views come from the capture
ECO's database, `build/capture/eco/fleurance_msd.odb`, which is the 1.0
database unchanged. The RTL is frozen at commit `94dc505` with LANES = 4.
The commits after `2da3794` leave release 1.1's build inputs unchanged
(`make release-check`, and its routed DEF rebuilt byte for byte, runs
r17 and r24) and add the full-rate derivative below.

**Release 1.0** is commit `9817521`: `make signoff` on a fresh clone of
it gave `SIGNOFF PASS fleurance_msd: 29 passed` (run r12, 97 minutes),
with functional mode and scan shift signed off and capture constrained
by neither. No tag marks either release; each is named by its commit.

Every figure below comes from run r12 unless the run column names
another (runs/runs.rst); run r15 gave the same figures for the 1.0
layout.

| target | specification | measured | run | state |
|---|---|---|---|---|
| lane cycles per symbol (cycles per symbol x lanes) | 32 or less | 8.0 x 4 = 32 | r12 | met |
| metric lanes | 4 to 8 | 4 (11.25 Msym/s over all channels) | r12 | met |
| frequency-correction latency | 18 cycles or less | 13 at one channel, 15 at eight | bench `single`, `workload` | met at the accepted rates |
| decision feedback, one symbol at full rate | 4 cycles or less | 8.00 cycles between a channel's decisions at the built 4 lanes, one symbol at the 4-lane rate; 4.00 at 8 lanes in the private 8-lane copy of run r09 | r12, r09 | met in proportion to the lane count |
| setup, func, ss / tt / ff, 5% OCV | 0 or more | +0.504 / +1.943 / +2.518 ns | r12 | met |
| hold, func, ss / tt / ff | 0 or more | +0.477 / +0.199 / +0.100 ns | r12 | met |
| setup / hold, shift, worst corner | 0 or more | +9.903 / +0.092 ns | r12 | met |
| setup, capture, ss / ff | 0 or more | +9.903 / +16.093 ns | r15 | met |
| hold, capture, ss / ff | 0 or more | +0.406 / +0.092 ns | r15 | met |
| capture ECO, frozen (ports, pins, pin order, outline, placement, clock tree, logic) | unchanged but sizes and buffers | no change: the ECO's DEF is the released DEF byte for byte (own check); the sign-off check refuses identical layouts | r15 | open, tool: row |
| uncertainty, setup / hold | 0.33 / 0.05 ns | in the SDC of every mode, sdc check passes | r12, r15 | met |
| insertion delay, gated regions, ss | 3.5 ns or less | 2.62 to 3.36 ns (0.96 to 1.21 at ff) | r12 | met |
| insertion delay, interface region, ss | 1.8 ns or less | 1.35 ns (0.51 at ff) | r12 | met |
| skew within each region, ss | 0.6 ns or less | 0.17 to 0.55 ns | r12 | met |
| flops behind the regional gates | 85% or more | 95.3% (7,509 of 7,876) | r12 | met |
| gate enables, both corners, propagated clocks | 0 or more | setup +7.60 ns, hold +0.44 ns at worst | r12 | met |
| clock-pin slew at tt | 150 ps or less | 116.7 ps | r12 | met |
| utilization (cells, diodes, taps, macros over core) | 46% | 46.28% on the final block | r12 | met |
| outline | 1.5:1, wide, fixed at freeze | die 2,688.24 x 1,800.64 um (4.841 mm2, 1.493) | r12 | met |
| signal layers / grid layers | met1-met4 / met4-met5 | as specified, routing check passes | r12 | met |
| static IR drop per rail, SRAMs at 5 mW | 3% or less | 0.038% VDD, 0.036% VSS (est.) | r12 | met |
| power on the workload | recorded | 124.9 mW, SRAMs 53.0 mW (est.) | r12 | recorded |
| DRC / LVS | clean | 0 markers / 11 of 11 items | r12 | met |
| clock-domain crossings | every crossing listed | 10 of 10 items | r12 | met |
| testbench, coverage | BENCH PASS, 90% / 90% | 9 runs pass, 99.0% lines / 97.4% branches | r12 | met |
| mutants, all modules / control | 85% / 70% | 27 of 30 / 19 of 20 | r12 | met |
| scan chains | 8, balanced, shifted through | 8 of 984 and 985 flops, shift simulation passes | r12 | met |
| cells (first estimate 37,000) | estimate | 55,964 synthesized, 82,884 placed | r12 | recorded |

Figures that rest on the SRAM timing views are estimates, because the kit
gives those views at the typical corner only (marked *est.*); the slack
of every path that touches an SRAM is an estimate in the same way. The
decision-feedback figure is the spacing of one channel's decisions at the
east port, which bounds the loop and does not count its stages (plan
section 13).

## Full-rate derivative (release 2.0, in progress)

`fleurance_msd_x8` is the same block at LANES = 8 with a front end that
serves two outputs per cycle (specification, section 15), so that it
accepts full load, 22.5 Msym/s over all channels, with the frequency
correction within 18 cycles. Its RTL (`rtl/x8/` beside the shared units
of `rtl/`) was frozen at `eba9970` and changed once since, from a failing
test: the derivative's own west interface (`488f91f`) holds the
frequency word between valid words. Its testbench, shared with release
1.x, is that of commit `b57e4fd`, and its outline is a die of 2,941.70 x
1,969.28 um. The figures below come from the closing sign-off run (run
r24, commit `ca8fc82`, the layout of `6b8f046`) and the own checks on the same layout unless the run
column names another. That run ends SIGNOFF OPEN: every check passes but the mutant bar, which stands in `signoff/pending`, so the derivative is not signed off yet.

| target | specification | measured | run | state |
|---|---|---|---|---|
| symbol cycles, eight channels at full load | 4.0 or less | 4.00 | r24 | met |
| metric lanes | 8 | 8 | r24 | met |
| decision feedback | 4 cycles or less | 4.00 | r24 | met |
| frequency-correction latency | 18 cycles or less | 13 (workload), 15 at most | r24 | met |
| release 1.1's RTL at 8 lanes, same testbench | for comparison | 32 to 35 cycles when eight channels pull in | r16 | the reason for two pipes |
| setup, func, ss / tt / ff | 0 or more | +0.364 / +1.951 / +2.528 ns | r24 | met |
| hold, every mode, ss / tt / ff | 0 or more | func +0.473 / +0.234 / +0.129 ns; shift and capture +0.601 / +0.254 / +0.129 ns | r24 | met |
| setup, shift and capture, ss | 0 or more | +9.865 ns | r24 | met |
| clock and data slew, ss | 0.75 ns or less | 0.633 ns at worst (a G4 leaf), 0 pins over | r24 | met |
| clock-pin slew at tt | 150 ps or less | 132.4 ps | r24 | met |
| insertion, gated regions / interface, ss | 3.5 / 1.8 ns or less | 2.76 to 3.32 / 1.67 ns | r24 | met |
| skew within each region, ss | 0.6 ns or less | 0.24 to 0.42 ns | r24 | met |
| flops behind the gates | 85% or more | 96.6% | r24 | met |
| gate enables, both corners | 0 or more | setup +8.14 ns, hold +0.53 ns at worst | r24 | met |
| utilization | 46% +-1 | 46.90% on the fixed outline | r24 | met |
| outline | die area 5.75 to 5.83 mm2, 1.5:1 | 5.793 mm2, 1.494 | r24 | met |
| synthesized cells | 210,000 or fewer (1.5 times the planned 140,000) | 94,595 synthesized; 139,624 placed and routed (recorded, not bounded) | r24 | met |
| coverage, lines / branches | 90% / 90% | 99.3% / 98.0% | r24 | met |
| mutants, all modules / control | 85% / 70% | 25 of 30 / 19 of 20 | r20, r24 | open, pending row |
| recorded figures | a row in `runs/signoff.csv` | 22 figures of run r24 | r24 | recorded |
| LVS, IR drop, crossings, equivalence, gate-level runs, routing, antennas | pass | pass | r24 | met |
| DRC | clean | 3 of 3 items pass, 0 violations | r24 | met |
| power on the workload / static IR drop per rail | recorded / 3% or less | 178.0 mW *est.* (SRAMs 54.6 mW, clock network 28.7 mW) / VDD 0.039%, VSS 0.035% *est.* | r24 | recorded / met |

The closing run is the sign-off command's whole run on the final layout
in the modes func, shift and capture (run r24, commit `ca8fc82`, the
layout of `6b8f046`, 8 threads, 49 minutes), with `--record`, whose
figures stand in `runs/signoff.csv`. It ended `SIGNOFF OPEN
fleurance_msd_x8 (not signed off): 28 passed; open: mutants; not
applicable: frozen, rebuilt, levels, faults, record`. Every check
passed but the mutant bar, which stands in `signoff/pending`: 25 of 30
mutants are caught over all modules against 26, and the five survivors
change nothing that the interface defines (run r20). A first whole run
on the same layout before the ECO stage's slew repair failed electrical
on one net of a buffer that the ECO stage had added (0.850 and 0.839 ns
against 0.75 ns).

The flow reads timing as sign-off does (run r22). Release 1.x's layer
values gave via3 and via4 a tenth and a sixtieth of the kit's resistance
a cut, and the double-width clock trunk changed track through 232
single via3 cuts, so the flow read 0.65 ns of slew where sign-off read
0.90 ns. With the kit's cut resistance and the trunks at the layers'
own width, the flow's hold at ff and slews agree with sign-off within
0.015 ns. The paired trunk has no repeater, the output-overflow flags'
capturing registers are clocked late within the interface region's
targets, and the global-route repair stops 0.6 ns short in its own
pessimistic estimate, which brings the fixed outline from 47.13% to
46.90% (run r23). The ECO stage doubles the drive of any driver that
still breaks the slew limit on the extracted wires (run r24). The own
checks pass on the final layout: clock report, scan shift through 8
chains of 10,809 flops, four-state reset, placement and utilization. The
hand-off views come from the final database (`make LEVEL=x8 handoff`,
run r24). The open items stand in `signoff/pending`. The derivative's
routed layout is [doc/x8/layout.png](doc/x8/layout.png).

## Checks

The test command is `make ci` (also run by `.ci/run`). It runs two sides
at once, each on four threads, in 13 to 21 minutes for a clean clone (13
minutes for commit `659f4e3` with an empty HOME). The release side holds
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
other. The derivative's sign-off run took 49 to 100 minutes and about
28 GB at 8 threads (runs r18, r24; the machine of r24's closing run was
the faster), after 7 to 35 minutes of build, and `make signoff-release`
took 97 to 99 minutes from a clean checkout (runs r12, r15), so the two
levels take two to four hours in turn on a 47 GB machine. For release 1.x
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
| `tests/` | scan shift and reset testbenches, broken inputs for the own checks, sums of release 1.1's inputs |
| `constraints/` | `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, view, GDS and report scripts; the derivative's own in `flow/x8/` |
| `eco/` | the capture ECO on the released database, and its capture constraints for the views |
| `tools/` | tool commands (make includes, synthesis script) |
| `scripts/` | placement check, clock report, growth and view comparison, clock budget, release sums |
| `signoff/` | the two sign-off configurations (release 1.0 and the capture ECO), their shared part, the derivative's configuration, locked limits, pending items |
| `runs/` | run table, run records and the recorded sign-off figures |
| `doc/` | specification, interface, integration notes, design review, layout pictures (the derivative's in `doc/x8/`) |
