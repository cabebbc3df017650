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

**Release 1.3** is commit `9ab215a`: release 1.2's routed database
with 230 groups of spare cells and their tie cells added (3,777 spares,
230 tie cells), so that a later fix of a few gates can be made in metal
(specification, section 17; integration notes, section 13). It is the
last base-layer change of release 1.x: the RTL, register map, pins,
outline, port budgets, clock trees, scan chains and the place of every
cell of release 1.2 are kept. `make signoff THREADS=7` on a fresh clone
of the release commit with an empty build folder (run r31) built release
1.1's database from synthesis, release 1.2's ECO on it and the spare
stage on that, and ran the sign-off command on release 1.3 and on the
derivative:

- `signoff/fleurance_msd_spares.toml` (release 1.3, modes func, shift
  and capture): `SIGNOFF PASS fleurance_msd_spares: 31 passed; not applicable: rebuilt,
  levels, faults`. Every check passes, the lock check and the
  comparison of the figures that run r30 recorded (22 items) among them.
  Release 1.3 is signed off. The `[frozen]` check keeps ports,
  pins, pin order, outline, clock tree and placement against release
  1.2's DEF with one exception, the 230 spare flops, which the
  clock-tree item counts as cells with a clock pin.
- `signoff/fleurance_msd_x8.toml` (the derivative, as at release 2.0):
  `SIGNOFF OPEN fleurance_msd_x8 (not signed off): 29 passed; open:
  mutants; not applicable: frozen, rebuilt, levels, faults`, as in run
  r29. Every check passes but the mutant bar (25 of 30 against 26), the
  one pending row; the record check compared its 22 figures (24 items).

The run took 94 minutes on a 47 GB machine, one level after the other
(38 for release 1.3, 56 for the derivative). `make release-check`
passed, and the routed DEFs of release 1.1, 1.2 and 1.3 built in run
r31 equal those of release 1.1, of the working checkout and of run r30
byte for byte. The project's own checks passed on both layouts (run
r31), the spare check among them. The hand-off views of release 1.3 were
written from its database and compared with release 1.2's within the
plan's 10 ps (run r30; integration notes, section 13.3).

**Release 1.2** (commit `cc38686`, run r29) is superseded by release
1.3: it has no spare cells, so any later fix of it would again be a
base-layer change. Its configuration (`signoff/fleurance_msd_west.toml`)
stays runnable by `make signoff-west`, with no pending row. **Release
1.0** (commit `9817521`, run r12) and **release 1.1** (commit `2da3794`,
run r15) are superseded by release 1.2. Both carry the west port's
fault (integration notes, section 12.2), which the shared testbench
shows since run r26; their configurations (`signoff/fleurance_msd.toml`,
`signoff/fleurance_msd_capture.toml`) stay runnable by `make
signoff-release` with their open items in `signoff/pending` (run r27:
`SIGNOFF OPEN`, bench, coverage, mutants and gatesim open, and for the
capture ECO the frozen check's 'tool:' row, tried again in run r31
with the same stop). **Release 2.0** is commit
`a0e4e41` (run r27), which added the full-rate derivative. No tag marks
a release; each is named by its commit.

## Release 1.x

Release 1.x is the block at LANES = 4. Release 1.3 is release 1.2 with
spare cells: release 1.1's RTL (frozen at commit `94dc505`) with the
west interface of `rtl/release_1_2/`, built as release 1.2's ECO on
release 1.1's database and the spare stage on release 1.2's. Every
figure below is release 1.3's from run r31 unless the run column names
another (runs/runs.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| lane cycles per symbol (cycles per symbol x lanes) | 32 or less | 8.0 x 4 = 32 | r31 | met |
| metric lanes | 4 to 8 | 4 (11.25 Msym/s over all channels) | r31 | met |
| frequency-correction latency | 18 cycles or less | 12 to 16 cycles | r31 | met at the accepted rates |
| decision feedback, one symbol at full rate | 4 cycles or less | 8.00 cycles between a channel's decisions at the built 4 lanes, one symbol at the 4-lane rate; 4.00 at 8 lanes in the private 8-lane copy of run r09 | r31, r09 | met in proportion to the lane count |
| setup, func, ss / tt / ff, 5% OCV | 0 or more | +0.503 / +1.944 / +2.518 ns (release 1.2: +0.503 / +1.943 / +2.518) | r31 | met |
| hold, func, ss / tt / ff | 0 or more | +0.477 / +0.200 / +0.100 ns (release 1.2: +0.477 / +0.199 / +0.100) | r31 | met |
| setup, shift and capture, ss / tt / ff | 0 or more | +9.906 / +14.289 / +16.094 ns | r31 | met |
| hold, shift and capture, ss / tt / ff | 0 or more | +0.405 / +0.160 / +0.092 ns (release 1.2: +0.406 / +0.161 / +0.092) | r31 | met |
| the 21 west port registers, setup at ss / hold at ff (flow's timing) | 0 or more | +1.344 / +0.282 ns (release 1.2: +1.355 / +0.282; release 1.1: +5.560 / +0.999) | r30 | met |
| spares, frozen against release 1.2 (ports, pins, pin order, outline, clock tree, placement) | no start cell moved, removed or resized; the spare flops the one exception | cells added 4,007 (3,777 spares, 230 tie cells), removed 0, resized 0, moved 0; nets rerouted 1,737 (460 new); the except entry matches the 230 spare flops and nothing else | r31 | met |
| nets that the router moved besides the tie nets | counted | 1,301 with the same pins, 2 of them clock nets, 1 of the 2,545 nets whose wiring the spares keep clear of | r30 | counted |
| spare groups (specification, section 17) | over every region's logic at a 100 um pitch, utilization within 46% +-1 | 230 groups (121 grid, 37 hold, 10 port, 62 edge), in every clock region; 31,112 um2 | r30 | met |
| spare cover | each combinational kind within 100 um of every logic cell | 96.2 um at worst; the spare flop within 135.6 um (left out of the cover by the plan) | r30 | met |
| select-kind capacity at the output edges | a distinct a22o_1 within 100 um of every output register, an inv_4 and a buf_4 | west 22 of 22, east 12 of 12, south 33 of 33 | r30 | met |
| hold delay cells | one a group, two in G1 to G4 beside the interface region | 267 (37 groups with two) | r30 | met |
| release 1.2's ECO on release 1.1 (frozen) | no start cell moved, removed or resized | cells added 23, removed 0, resized 0, moved 0; nets rerouted 73; the router moved 7 others | r29, r28 | met |
| uncertainty, setup / hold | 0.33 / 0.05 ns | in the SDC of every mode, sdc check passes | r31 | met |
| insertion delay, gated regions, ss | 3.5 ns or less | 2.63 to 3.37 ns (0.96 to 1.21 at ff), at most 2 ps over release 1.2's | r31 | met |
| insertion delay, interface region, ss | 1.8 ns or less | 1.35 ns (0.51 at ff) | r31 | met |
| skew within each region, ss | 0.6 ns or less | 0.17 to 0.55 ns | r31 | met |
| flops behind the regional gates | 85% or more | 92.6% (7,509 of 8,106, the 230 unclocked spare flops counted among the flops; 95.3% of the 7,876 functional flops) | r31 | met |
| gate enables, both corners, propagated clocks | 0 or more | setup +7.60 ns, hold +0.44 ns at worst | r31 | met |
| clock-pin slew at tt | 150 ps or less | 116.7 ps | r31 | met |
| utilization (cells, diodes, taps, macros over core) | 46% +-1 | 46.94% with the spares (release 1.2: 46.28%) | r31 | met |
| outline | 1.5:1, wide, fixed at freeze | die 2,688.24 x 1,800.64 um (4.841 mm2, 1.493), release 1.1's | r31 | met |
| signal layers / grid layers | met1-met4 / met4-met5 | as specified, routing check passes | r31 | met |
| static IR drop per rail, SRAMs at 5 mW | 3% or less | 0.038% (0.68 mV) at worst (est.) | r31 | met |
| power on the workload | recorded | 124.7 mW, SRAMs 53.0 mW, leakage 0.068 mW (est.); release 1.2: 124.65 mW, the same leakage to 0.01 uW | r31 | recorded |
| DRC / LVS | clean | 0 violations (3 of 3 items) / 11 of 11 items | r31 | met |
| clock-domain crossings | every crossing listed | 13 of 13 items | r31 | met |
| testbench, locked | BENCH PASS | 9 of 9 runs BENCH PASS (15 of 15 items), the `registers` run included, on the RTL and on both netlists (gatesim 18 of 18) | r31 | met |
| coverage, lines / branches | 90% / 90% | 99.0% / 97.4% | r31 | met |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | r31 | met |
| equivalence with the resynthesized 1.2 RTL / RTL check | proved | equiv 6 of 6 items (the spare flops as registers without a partner); rtl 7 of 7 items, with 793 of 24,075 compare points (the correlator's products) resting on 20,000 random cycles | r31 | met |
| port models against release 1.2's | within 10 ps, every arc (specification, section 17.5, written before the comparison) | 7.4 ps at ss (`cfg_rdata[19]`), 4.3 at tt, 1.8 at ff | r30 | met |
| release 1.2's port models against release 1.1's | within 150 ps (integration notes, section 12.3, set after the comparison) | up to 91.2 ps later on the 21 patched outputs at ss (48.0 at tt, 30.9 at ff), 1.0 ps on the others | r28 | met |
| scan chains | 8, balanced, shifted through | 8 of 984 and 985 flops, shift simulation passes with the 230 spare flops counted apart | r31 | met |
| cells (first estimate 37,000) | estimate | 55,068 synthesized (the sign-off command's count of standard cells in release 1.2's resynthesized netlist; the synthesis log counts 55,075 with the 7 SRAMs; release 1.0's netlist: 55,964 by the sign-off command's count), 86,914 placed with the spares (release 1.2: 82,907) | r31 | recorded |

Figures that rest on the SRAM timing views are estimates, because the kit
gives those views at the typical corner only (marked *est.*); the slack
of every path that touches an SRAM is an estimate in the same way. The
decision-feedback figure is the spacing of one channel's decisions at the
east port, which bounds the loop and does not count its stages (plan
section 13). The spare stage's forms and figures are in run r30, and
[doc/spares/spares.svg](doc/spares/spares.svg) shows the
groups over the block. Release 1.2's ECO's flow figures and trials are
in run r28, with a picture of the west interface area before and after
([release 1.1](doc/release_1_2/west_area_1.1.svg),
[release 1.2](doc/release_1_2/west_area_1.2.svg)).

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
(7 threads, 60 minutes), with `--record`. It ended `SIGNOFF OPEN
fleurance_msd_x8 (not signed off): 27 passed; open: mutants; not
applicable: lock, frozen, rebuilt, levels, faults, record`. The 22
figures that it wrote equal those recorded in run r24, so
`runs/signoff.csv` did not change. Every check passed but the mutant
bar, which stands in `signoff/pending` with each survivor's cause. Run
r29 (release 1.2's `make signoff`) and run r31 (release 1.3's) built
the derivative again from the same inputs and ran the sign-off command
without `--record`: `SIGNOFF OPEN fleurance_msd_x8 (not signed off): 29
passed; open: mutants; not applicable: frozen, rebuilt, levels, faults`,
with the lock check and the comparison of all recorded figures passing
(24 items).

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

The weaknesses known at release 1.3 are listed below, with the run that
shows each.

- Release 1.3's spares serve only paths with setup slack to spare. At ss
  a spare adds its own stage (0.14 to 0.76 ns) and a detour for its
  distance, 0.46 to 0.85 ns at the grid's worst 75 um; the plan's
  estimate of 0.5 ns for stage and wires at a 100 um pitch does not hold
  against the kit's slow Liberty, and the pitch follows from the
  utilization bound instead (specification, section 17.1). The 29 func
  endpoints under 0.5 ns at ss (the interface region's) cannot take a
  spare, and the 101 from 0.5 to 1.0 ns only one within about 25 um
  (run r30).
- The spare flop is left out of the cover: 831 logic cells have none
  within 100 um, 135.6 um at worst, since dense logic has no free run of
  11.5 um near some grid points (run r30).
- 62 of the 230 groups are edge groups, which the stage adds where the
  grid's groups leave cells uncovered, at the band's edges and where
  dense logic pushed a group's cells up to 25.9 um (mean) off its point
  (run r30).
- The spare stage's router moved 1,301 nets of release 1.2 with the same
  pins, 2 of them clock nets, to reach the spares' pins; the spares keep
  clear only of the met1 wiring of the port paths', the worst paths' and
  the clock nets'. The models moved by up to 7.4 ps and timing by up to
  2 ps (run r30). Holding every other net's wiring as special wires was
  not tried.
- No metal-only change has been made with the spares: the procedure of
  the integration notes, section 13.4, and its sign-off configuration
  (S2, S3) are written and not exercised. dont_touch on the spares is
  set by the name prefix in each stage, and the spare check reads it
  from the spare stage's report, since the DEF does not carry it.

- Release 1.0 and 1.1 put a cancelled frequency word's channel and value
  on `frq_channel` and `frq_word` with `frq_valid` low when a channel
  clear lands in the cycle after the tracking unit took that channel's
  word. It needs a backlog in the channel's ring at the disable, and a
  channelizer that takes the word only while `frq_valid` is high is not
  affected (runs r26 and r27; integration notes, sections 10.3 and 12.2).
  Release 1.2 and 1.3 replace both.
- Release 1.2's ECO (in release 1.3 as well) routed 66 nets again, and the router moved 7 others
  with the same pins, one of them a leaf net of the interface region's
  clock; the clock report reads at most a few ps more insertion and skew
  in any region than release 1.1's (run r28). The 21 patched outputs'
  clock-to-output came later by up to 91.2 ps at ss against release
  1.1's models, within the 150 ps that the integration notes (section
  12.3) allow for a release that replaces another; that tolerance was
  set after the comparison, from the west outputs' setup margin, whose
  worst falls from +1.454 to +1.392 ns in the flow's timing (run r28).
- Release 1.2's select (in release 1.3 as well) reaches the 21 registers behind the standing path
  from the register bank's channel clears into `frq_valid`'s register,
  so the patch's paths have +1.36 ns of setup at ss in the flow's timing
  where release 1.1's port registers had +5.56 (run r28).
- The derivative's mutant bar is 25 of 30 against 26. The six survivors
  change nothing that the interface defines (runs r20 and r25). The
  sign-off command's proof runs under a fixed CPU limit that the
  configuration's patience does not raise; repeated by hand with 1,500 s
  it decided three survivors as changing an output and left three
  undecided, and no longer proof was run (run r25).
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

The test command is `make ci` (also run by `.ci/run`). It runs three
sides at once, each on four threads, in 15 minutes (910 s) for a clean clone of the
release commit `9ab215a` with an empty HOME, whose spare stage at four
threads wrote the same DEF as the working checkout's at seven. The release side holds release
1.1's build inputs to the sums of its commit (`make release-check`, with
`release-check-fails` refusing a changed copy), runs the sign-off
command's lock, design, bench, coverage and mutant checks on release
1.1's RTL with the shared testbench, the elaboration check of the lane
counts, the flow from synthesis through placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an open supply pin), equivalence of the placed netlist with the
RTL, the early sign-off runs of both release 1.1 configurations on the
placed DEF and the placement check against the floorplan and scan
targets; it then builds release 1.1's routed database, runs release
1.2's ECO stage on it, shows the patch script refusing a cone that
copies standing logic (`make eco-cones-fails`), runs the sign-off
command's equivalence of the ECO's netlist with the resynthesized 1.2
RTL, runs release 1.3's spare stage on release 1.2's database, the
spare check, its refusal of a broken layout (`make spare-check-fails`)
and the scan rule's refusal of a flop outside the chains (`make
spares-scan-fails`), and the sign-off command's equivalence of release
1.3's netlist. The release 1.2 side runs the sign-off command's lock,
design, bench, coverage and mutant checks on the 1.2 RTL with the locked
testbench, which is release 1.3's RTL too. The derivative's side runs
its function checks, its flow through placement, equivalence, its early
sign-off in all three modes and its placement check.

`make signoff` signs off the current release of each level, side by
side where the machine has 64 GB available (`SIGNOFF_PARALLEL_GB`), else
one after the other. For release 1.3 (`make signoff-spares`) it checks
release 1.1's inputs against their sums (`make release-check`), builds
release 1.1's database from a clean checkout (synthesis, floorplan, grid,
scan, placement, clock trees, global and detailed routing, the
extraction report, the ECO stage and the capture ECO), runs release
1.2's ECO on a copy of it and the spare stage on a copy of that, merges
the GDS, counts the nets that the router touched, runs the sign-off
command on `signoff/fleurance_msd_spares.toml` with
`SPARES_SIGNOFF_FLAGS`, and then the project's own checks on its layout:
the clock report with each region beside release 1.2's, the scan shift
simulation through every chain with the spare flops counted apart, the
four-state reset simulation on the 1.2 RTL, the placement and
utilization checks and the spare check against the plan. For the
derivative (`make signoff-x8`) it builds `build/x8` to GDS, runs the
sign-off command on `signoff/fleurance_msd_x8.toml` with
`X8_SIGNOFF_FLAGS` and the same own checks on its layout. Release 1.2 is
signed off by `make signoff-west`, and release 1.0 and 1.1 by `make
signoff-release`. `make checks-fails`, `make capture-unchanged-fails`,
`make eco-cones-fails`, `make compare-models-fails`, `make
spare-check-fails` and `make spares-scan-fails` show the own checks
refusing a broken input. `make capture-before` writes the capture timing
of release 1.1's database. `make spares-handoff` writes release 1.3's
views for the top (abstract, a Liberty model and SPEF at each corner,
netlists with and without supply pins, the SDC of each of the three
modes, the clock report, the database and the GDS), `make west-handoff`
release 1.2's and `make handoff` release 1.1's; `make spares-compare`
and `make west-compare` compare each release's models with the one
before, port by port. `make spare-budget` writes the spare plan's detour
table, `make spares-picture` draws the spares over the block, `make
west-picture` the west interface area of release 1.1 and 1.2, and `make
growth` the cell-area growth by class.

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
| `rtl/` | SystemVerilog, one module per file; top `fleurance_msd`; the derivative's own units and top in `rtl/x8/`; release 1.2's west interface in `rtl/release_1_2/` |
| `designs/` | the design files of release 1.2 (release 1.3's too) and of the derivative (release 1.1's is `design.json`) |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench (locked) |
| `tests/` | scan shift and reset testbenches, broken inputs for the own checks (release 1.3's spare check and scan rule among them), sums of release 1.1's inputs, the queue search's arrival pattern |
| `constraints/` | `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, view, GDS and report scripts; the derivative's own in `flow/x8/` |
| `eco/` | the capture ECO on the released database and its capture constraints for the views; release 1.2's ECO stage in `eco/west/`; release 1.3's spare plan and stage in `eco/spares/` |
| `tools/` | tool commands (make includes, synthesis script) |
| `scripts/` | placement check, clock report and its comparison, growth and view comparison, clock budget, release sums, queue depth search, release 1.2's cone extraction, net count, model comparison and area picture; release 1.3's detour table, plan reader, kept wiring, spare check and spare picture |
| `signoff/` | the sign-off configurations of release 1.0, the capture ECO (release 1.1), release 1.2, release 1.3 and the derivative, their shared part, locked limits, pending items |
| `runs/` | run table, run records and the recorded sign-off figures |
| `doc/` | specification, interface, integration notes, design review, layout pictures (the derivative's in `doc/x8/`, release 1.2's west area in `doc/release_1_2/`, release 1.3's spares and detour table in `doc/release_1_3/`) |
