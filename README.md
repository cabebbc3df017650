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

![Placed layout](doc/layout_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers
and reset rules are in [doc/interface.rst](doc/interface.rst), and the
review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. It is placed at full size
(LANES = 4) with setup met at the slow corner. The clock trees, routing,
GDS and the full sign-off run are open. The layout figures below come
from commit `98e126a` (run r03) and the testbench figures from the
sign-off command's function checks on commit `ca66f2b`; each row names
the run behind it (runs/runs.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput, lane cycles per symbol (cycles per symbol x lanes) | 32 or less | 8.0 x 4 = 32 | bench `workload`, `single` | met |
| metric lanes | 4 to 8 | 4 | r01 | met |
| setup at ss_100C_1v60, placed, ideal clocks | 0 or more | +0.101 ns | r03 | met before the tree |
| setup WNS within 5% of the period after placement | -0.56 ns or better | +0.101 ns | r03 | met |
| hold at ss and ff with propagated clocks | 0 or more | not measured | | open |
| insertion delay, gated regions / interface region | 3.5 ns / 1.8 ns | not measured | | open |
| skew within each region | 0.6 ns | not measured | | open |
| flops behind the regional gates | 85% or more | 95.5% (7,521 of 7,876, from the netlist) | r03 | met, to be confirmed on the tree |
| gate enables at both corners, propagated clocks | 0 or more | not measured | | open |
| utilization (cells, taps, macros over core) | 46% | 45.99% | r03 | met |
| outline | 1.5:1, wide | 2,572.8 x 1,716.3 um (1.499) | r03 | met |
| signal layers / grid layers | met1-met4 / met4-met5 | set in the flow, not routed | r03 | open |
| static IR drop per rail | 3% or less | not measured | | open |
| cells (plan estimate 37,000) | estimate | 55,060 synthesized, 64,332 placed | r01, r03 | recorded |
| testbench on RTL (9 runs) | BENCH PASS | 15 of 15 items pass | sign-off `bench` | met |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 | r04 | met |
| coverage, lines / branches | 90% / 90% | 99.0% / 97.4% | r04 | met |
| frequency-correction latency | 18 cycles or less | 13 at one channel, 15 at eight | bench `single`, `workload` | met at the accepted rates |

Items that miss stand in `signoff/pending` with their figures once the
full sign-off run has been made.

## Checks

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off
command's lock, design and bench checks, the elaboration check of the lane
counts, the flow from synthesis through placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an open supply pin), equivalence of the placed netlist with the RTL, the
early sign-off run on the placed DEF, and the placement check against the
floorplan and scan targets.

## Tools

The project needs the sign-off command `signoff`, which judges the design,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). OpenROAD draws the
layout picture, KLayout reads the kit's layouts, and Verilator runs the
testbench inside the sign-off command. The kit is sky130A with
sky130_fd_sc_hd and the sky130 SRAM macros, found through `PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `fleurance_msd` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | floorplan, grid, scan, placement and timing scripts |
| `tools/` | tool commands (make include, synthesis script) |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review |
