# Fleurance-MSD

Fleurance-MSD is the multi-symbol noncoherent PCM/FM detector of an
eight-channel telemetry receiver (IRIG 106, binary CPFSK, h = 0.7), on
sky130 at 90 MHz. It interpolates channelized samples to four per symbol,
correlates each symbol with four reference waveforms, decides each symbol
over a five-symbol window in its metric lanes, returns a frequency
correction word per symbol to the channelizer, and hands 8-bit soft
decisions to the frame synchronizer through an asynchronous FIFO. It is one
flat block with seven SRAMs, four clocks, two modes (functional and scan
shift) and a clk_core trunk with one ungated and four gated regions.

![Routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers
and reset rules are in [doc/interface.rst](doc/interface.rst), and the
review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit `94dc505`
with LANES = 4. The block is routed, and its GDS is merged from commit
`2287171`. The whole sign-off run on that layout (run r06) passed 28
checks, among them slack in both modes at every corner, DRC, LVS, IR
drop, equivalence, gate-level simulation, coverage and mutants. It
failed the crossings check on two scan outputs. The figures below come
from commit `2287171`, and each row names the run behind it (runs/runs.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| lane cycles per symbol (cycles per symbol x lanes) | 32 or less | 8.0 x 4 = 32 | r06 | met |
| metric lanes | 4 to 8 | 4 (11.25 Msym/s over all channels) | r01 | met |
| frequency-correction latency | 18 cycles or less | 13 at one channel, 15 at eight | bench `single`, `workload` | met at the accepted rates |
| setup, func, ss / tt / ff, 5% OCV | 0 or more | +0.472 / +2.017 / +2.581 ns | r06 | met |
| hold, func, ss / ff | 0 or more | +0.589 / +0.136 ns | r06 | met |
| setup / hold, shift, worst corner | 0 or more | +10.435 / +0.136 ns | r06 | met |
| uncertainty, setup / hold | 0.33 / 0.05 ns | in both SDCs, sdc check passes | r06 | met |
| insertion delay, gated regions, ss | 3.5 ns or less | 4.91 to 4.96 ns (1.74 to 1.79 at ff) | r05 | open |
| insertion delay, interface region, ss | 1.8 ns or less | 5.03 ns (1.79 at ff) | r05 | open |
| skew within each region, ss | 0.6 ns or less | 0.11 to 0.40 ns | r05 | met |
| flops behind the regional gates | 85% or more | 95.3% (7,509 of 7,876) | r05 | met |
| gate enables, both corners, propagated clocks | 0 or more | setup +5.62 ns, hold +0.92 ns at worst | r05 | met |
| utilization (cells, taps, macros over core) | 46% | 45.99% placed, 49.32% routed | r03, r06 | open |
| outline | 1.5:1, wide | 2,572.78 x 1,716.32 um (1.499) | r06 | met |
| signal layers / grid layers | met1-met4 / met4-met5 | as specified, routing check passes | r06 | met |
| static IR drop per rail, SRAMs at 5 mW | 3% or less | 0.04% | r06 | met |
| DRC / LVS | clean | 0 markers / 11 of 11 items | r06 | met |
| clock-domain crossings | every crossing listed | 2 scan outputs unlisted | r06, r07 | open |
| testbench, coverage | BENCH PASS, 90% / 90% | 9 runs pass, 99.0% lines / 97.4% branches | r06 | met |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 | r06 | met |
| scan chains | 8, balanced, shifted through | 8 of 984 and 985 flops, shift simulation passes | r05 | met |
| cells (first estimate 37,000) | estimate | 55,262 synthesized, 73,731 routed | r06 | recorded |

The open items stand in `signoff/pending` with their figures and causes.
The insertion-delay targets were missed by five attempts at the tree. At
ss_100C_1v60 each clock buffer stage costs about 0.4 ns, and the interface
region cannot be built early, because the sign-off command holds the port
registers to within 300 ps of the clock's mean arrival. The utilization
miss needs a new outline from the routed cell area. The crossings at
`scan_out[5]` and `scan_out[7]` need the chains reordered, with the scan
inputs' paths repaired (run r07).

## Checks

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the elaboration
check of the lane counts, the flow from synthesis through placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an open supply pin), equivalence of the placed netlist
with the RTL, the early sign-off run on the placed DEF, and the placement
check against the floorplan and scan targets.

`make signoff` builds the block from a clean checkout to GDS, runs the
whole sign-off command, and then the project's own checks: the clock
report (insertion, skew and enable slack per region, gated share), the
scan shift simulation through every chain, the four-state reset
simulation and the placement check. `make checks-fails` shows each own
check refusing a broken input.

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
| `rtl/` | SystemVerilog, one module per file; top `fleurance_msd` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `tests/` | scan shift and reset testbenches, broken inputs for the own checks |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, GDS and report scripts |
| `tools/` | tool commands (make includes, synthesis script) |
| `scripts/` | placement check and clock report |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and the recorded sign-off figures |
| `doc/` | specification, interface, design review, layout pictures |
