=============================
Fleurance-MSD design review
=============================

1. Findings
===========

The plan of the block was reviewed before design work against its
requirements. Each finding below was shown with a failing case. The
specification (*Fleurance-MSD detector specification* and *Fleurance-MSD
interface*) holds the fixes. Severity is high where a target breaks or data
is lost in normal use, medium where a corner case or a check breaks, and
low where margin or effort is lost.

The findings of the first review are listed in the following table. The
last column names the testbench run (``+test=NAME``) or the check that
covers each one. Every run compares every frequency word and soft decision
with the reference model, bit for bit, and checks the outputs between
transfers in every cycle.

==== ============================================== ======== ================================================ ==========================================
id   failing case                                   severity fix                                              covered by
==== ============================================== ======== ================================================ ==========================================
R1   cubic interpolator needs four taps and a       high     three older taps per channel in registers, so     ``single``, ``workload``; RTL assertion
     write per sample: five ring accesses a cycle            each ring takes one write and one read a cycle    that no fetch runs ahead of the writes
R2   backward timing step needs two outputs in one  high     a read pointer per channel that lags by one;      ``single`` (4.004 samples), ``sparse``,
     cycle                                                   periods under 4.000 samples overflow the ring     ``period_below`` (3.99, drops predicted)
R3   history bank asked for five reads in a slot    high     decided words kept per channel in registers,      RTL assertion of slot spacing and three
                                                             three reads per bank per slot                     reads per slot; ``single``, ``workload``
R4   four waveforms cannot hold eight neighbour     medium   waveforms indexed by previous and current         every run; ``registers`` with other
     contexts                                                symbol                                            coefficients
R5   SRAM ports clocked from the wrong region       medium   each port clocked from the region of its logic    clock report lists each SRAM clock pin;
                                                                                                               ``sparse`` with gates mostly closed
R6   frequency budget left out the interpolator's   medium   last sample defined as the last one used, budget  18-cycle check on every word in
     look-ahead                                              table carries it                                  ``single``, ``workload``, ``sparse``
R7   overflow outcome undefined                     high     drop the new item, sticky flag per channel,       ``period_below`` (ring), ``soft_overflow``,
                                                             never write over a needed word                    ``workload`` at 4 lanes (history)
R8   first sample lost after a wake or a reset      high     ring write side ungated, gate 1 opened by the     ``resets``, ``sparse``
                                                             west input register
R9   resets acted asynchronously in other domains   high     cross-domain effects through the receiving        ``resets``
                                                             domain's synchronizer
R10  register writes meeting traffic had no         medium   event wins over clear, coefficient writes only    ``registers``, ``mixed``
     outcome                                                 while disabled, enable clears the channel
R11  5 to 7 lanes cannot keep throughput in         medium   LANES takes 4 or 8 only, other values stop        ``make lanes-check``
     proportion                                              elaboration
R12  scan outputs tied low against equivalence      low      scan ports listed as inserted, scan_en held at 0  equivalence run (``make equivalence``)
R13  history banks too slow with eight channels     high     decided words kept per channel                    ``workload``, cycles per symbol
R14  correlator and lane estimates too low          medium   estimates raised, LANES set after first           run r01
                                                             synthesis, outline from measured area
R15  throughput for 5 to 7 lanes                    medium   as R11                                            as R11
R16  frequency path with eight channels             low      as R6                                             18-cycle check in ``workload``
==== ============================================== ======== ================================================ ==========================================

The findings of the second review are listed in the following table. Each
held for the plan.

==== ============================================== ======== ================================================ ==========================================
id   failing case                                   severity fix                                              covered by
==== ============================================== ======== ================================================ ==========================================
S1   at full load a backward step leaves a backlog  high     a forward step fetches two samples, one from      ``single``, ``sparse``, 18-cycle check
     that one read per cycle never drains                    each ring, in one cycle; the interpolator serves
                                                             the longest-waiting channel
S2   a timing step reaching the front end while     high     steps are held in a per-channel step file in     ``sparse``
     gate 1 is closed is never taken                         tracking and read when the interpolator needs
                                                             them
S3   with 4 lanes a sample every cycle overwrites   high     accepted rate given per LANES value, a symbol    ``workload``, ``period_below``
     unread history                                          that finds the history full is dropped whole
                                                             with a sticky flag
S4   rst_core_n clears the FIFO write pointer and   high     the write pointer is never reset by rst_core_n;  ``resets``
     the clk_fs side presents a false decision               the clk_fs side empties the FIFO first and the
                                                             core stays in reset until it has
S5   a channel disabled and enabled again starts    medium   the enable clears the channel in every unit and  ``registers``, ``mixed``
     with a decision of its old session                      drops its work in every pipeline stage
==== ============================================== ======== ================================================ ==========================================

The findings of a reading of the landed design at commit 2ac3464 are
listed in the following table.

==== ============================================== ======== ================================================ ==========================================
id   failing case                                   severity fix                                              covered by
==== ============================================== ======== ================================================ ==========================================
T1   the interface region was balanced with the     high     the region taps the mux directly, held in a box  clock report; sign-off ``clocks`` with
     gated ones, 5.03 ns against 1.8 ns, on the              at the west end; its registers are listed as     the listed registers (run r12)
     belief that an early region breaks the port             clocked apart, with the plan's reason
     register rule
T2   gated insertion 4.91 to 4.96 ns against 3.5 ns high     own tree: mux, trunk buffer per gate, gate at    run r10 (attempts and stages); clock
     from deep tree-builder trees                            its centroid, roots, branches and leaves, long   report (run r12)
                                                             wires on strong buffers only
T3   scan_out[5] and scan_out[7] driven from        high     every chain starts and ends on a gated clk_core  sign-off ``crossings`` (run r12); scan
     clk_cfg and clk_fs flops                                flop, lockup latches at each change of root or   shift simulation
                                                             tap
T4   array registers left to random cycles in the   medium   synthesis names array bits as the RTL reader     sign-off ``rtl`` and ``equiv`` with no
     rtl check under a retimed entry                         does; the entry is removed                       retimed entry (run r12)
T5   the east sixth of the die empty, while         low      free areas given in the plan; the register port  plan section 11.2; global route of
     the band reached 109% at its tightest edge              held at its pins, the east end left free on      run r12
                                                             purpose
==== ============================================== ======== ================================================ ==========================================

The clock structure and the fixed outline were then reviewed once more by
a reader who had no part in them, against the requirements and the plan.
The findings are listed in the following table.

==== ============================================== ======== ================================================ ==========================================
id   failing case                                   severity fix                                              covered by
==== ============================================== ======== ================================================ ==========================================
C1   utilization measured at placement would read   high     utilization is the routed block's, measured by   ``make check-utilization`` on the final
     43% on the fixed outline, 3 points under the            the placement check on the final DEF; the        DEF (run r12); sign-off ``goals`` for
     target                                                  outline is held by the locked die goals          die area and aspect
C2   the plan's stage model gave 0.4 ns for 400 um  medium   stage costs taken from the library at the slow   run r10 (stage tables from the timer)
     of wire where 0.27 fF/um and 1 ns/pF give               corner, and each attempt judged by the timer's
     0.11 ns                                                 stage-by-stage report
C3   chain-end flops not held within 500 ps of the  medium   ends on gated flops, whose regions lie within    sign-off ``clocks`` port skew in both
     mean arrival, with unbalanced regions                   0.5 ns of the mean at both corners               modes (run r12)
C4   chains 5 and 7 need a latch back into clk_core low      a latch at every change of root, both ways       scan shift simulation; sign-off
     as well                                                                                                  ``structure`` lists 5 latches
==== ============================================== ======== ================================================ ==========================================

The full-rate derivative (specification, section 15) changes the
architecture, so its plan had the same kind of review, whose findings
D1 to D5 are listed in the following table with the fix and the run that
covers each.

==== ============================================== ======== ================================================ ==========================================
id   failing case                                   severity fix                                              covered by
==== ============================================== ======== ================================================ ==========================================
D1   no headroom in the lanes below a period of     high     accepted range stated as periods of 4.000 or     ``workload`` at 8 lanes (no history drop,
     4.000: at 3.998 a channel's history fills               more; below it an over-rate case whose drops     latency figure); over-rate phase of
     after about 320,000 cycles                              and flags the testbench predicts                 ``workload`` at 8 lanes (drops predicted)
D2   a band spread into the east end breaks the     medium   band at 1.x density, east of it free of logic;   clock report at placement and on the
     3.5 ns insertion target                                 regions budgeted from the band length, 0.1 ns    routed derivative
                                                             won back on the longest trunk
D3   release 1.x rebuilt from changed RTL moves     medium   the derivative's units, top and settings in      ``make signoff``, which builds release
     synthesis, placement and the names that the             files of their own; release 1.x is laid out      1.x from synthesis and signs off its
     ECO and configurations look up                          again from its own RTL, and each stage reads     layout with spares against the capture
                                                             the database of the same build                   stage's DEF of the same build
D4   the history prediction loses its fixed offset  medium   both queues serve in pipe order with equal       over-rate phase of ``workload`` at 8
     when two symbols end in one cycle                       waits (section 15.6)                             lanes, drops predicted from the words
D5   the workload's spread of 0.002 read as a       low      section 15 gives frequency offsets at a period   as D1
     spread of periods                                       of 4.000, and periods of 4.000 or more
==== ============================================== ======== ================================================ ==========================================

The specification of the derivative (section 15 and interface section 10)
was then reviewed before its RTL by a reader who had no part in it and was
given the requirements and the specification only. Its findings are
listed in the following table.

==== ============================================== ======== ================================================ ==========================================
id   failing case                                   severity fix                                              covered by
==== ============================================== ======== ================================================ ==========================================
V1   one channel's samples in blocks of 32 at full  medium   accepted arrival order stated: each channel's    ``workload`` (channels in turn, no
     load fill its history at a period of 4.000,             samples spread evenly; blocks are outside the    history drop); the blocked order is not
     though the interface promised no drop                   accepted range, and their drops are flagged      run
V2   the floorplan contradicted the 1,400 um gate   medium   the 1,400 um rule withdrawn for the derivative;  clock report at placement and on the
     rule and the free east end                              band end defined by its area at 1.x density;     routed derivative
                                                             regions budgeted from the trial outline
V3   cell estimate low (a 12 x 16 multiplier is     low      estimate raised to 75,500 by unit; the first     first synthesis of the derivative (run
     about 370 cells)                                        synthesis gave 92,597, which replaces it         r17, 92,597 cells)
V4   latency budget not derived: a queued word can  medium   queue wait corrected to four cycles; one         ``single`` (phase pulled back), eight
     wait four cycles, one channel's lag from                channel's lag from its timing loop added; the    channels started together; latency
     pull-in was left out                                    eight-channel row marked as the worst case       figure in every run that checks it
                                                             found, not a proof
V5   the gate enables did not cover the two queues  medium   a non-empty queue counts as a busy stage of its  ``sparse`` (gates mostly closed); RTL
                                                             unit for gates 2 and 4                           assertions on the queues
V6   a clear between the two queues changed the     medium   the word enters one cycle after its history      ``registers``, ``mixed`` (clears in
     fixed offset                                            entry; a cleared symbol between them enters as   traffic)
                                                             a cancelled entry
V7   tap registers read in the issue cycle would    low      taps read and updated in the tap stage, the      every run at 8 lanes
     use the new sample twice                                cycle after issue, as in release 1.x
V8   both levels carry one module name and          low      none: the top module name and the register map   not applicable
     revision                                                are fixed by the plan; the LANES field tells
                                                             the derivative from release 1.x
V9   stale reference to the 27-cycle figure         low      reference removed                                specification section 15.2
==== ============================================== ======== ================================================ ==========================================

The plan of release 1.2, the west port's word hold as a functional ECO
on release 1.1's routed database, had the same kind of review before
its ECO stage was written (findings W1 to W3). The word hold is now the
RTL's own (specification, section 16), that ECO is no longer built, and
its findings stand with release 1.2 at commit 9ab215a.

The spare plan (specification, section 17: spare cells and their tie
cells on the routed block) had the same kind of review before its spare
stage was written. Its findings are listed in the following table with
the fix and the check that covers each. They keep the names S1 to S5
that the review gave them, and the second review's S1 to S5 above are
other findings.

==== ============================================== ======== ================================================ ==========================================
id   failing case                                   severity fix                                              covered by
==== ============================================== ======== ================================================ ==========================================
S1   the spare flops fail the ``[frozen]``          medium   the spare flops are named under ``except``       the sign-off command's ``frozen`` check
     clock-tree item: it counts every cell with a            (``spare_*_sdfrtp_1_*``) with a reason, and      of ``fleurance_msd_spares``: 7 of 7
     clock pin, whatever drives it, so each spare            nothing else is                                  items, the one entry matching the 230
     flop shows as an added cell of the tree                                                                  spare flops (run r30)
S2   the later change's ``layers`` named met1 to    medium   ``layers`` names what must not change (li1,      the procedure in the integration notes,
     met4, which the check compares and fails on             mcon, via4, met5) and leaves met1 to met4        section 13.4, read against the sign-off
     at the first new wire, while li1, mcon, via4            free                                             command's documentation of ``frozen``;
     and met5 went unchecked                                                                                  not exercised
S3   an ``except`` for the spares used matches      medium   the spares used go in the change's notes;        as S2
     nothing, since ``base_layers`` compares                 ``except`` holds only what changes, such as a
     master and place, which a used spare keeps,             used spare flop's new clock sink
     and an unmatched ``except`` fails the check
S4   60 to 80 groups put a fix point about 330 um   medium   a detour budget derived first from the slow      ``scripts/spare_check.py``: every logic
     of wire from its spare, a detour of 0.6 to              Liberty (specification, section 17.1); the       cell has each combinational kind within
     0.8 ns against the block's +0.2 ns paths, and           pitch is 100 um, rows shifted half a pitch       100 um (96.2 um at worst), the select
     one cell of a kind per group scatters a                 (75 um worst distance), the commonest kinds      kind matched to every output register,
     ten-gate change                                         two to a group, the paths that a spare fix can   utilization 46.94% within 46% +-1 (run
                                                             serve stated; the estimate of 0.5 ns at 100 um   r30)
                                                             did not hold against the Liberty, and the
                                                             specification says so
S5   no spare supplies hold delay: a new path from  medium   one dlygate4sd3_1 in every group and two in the  ``scripts/spare_check.py``: counts by
     the interface region into a gated region                groups of G1 to G4 within 200 um of the          kind and region, hold groups only in G1
     misses hold by about 0.4 ns at ff, in shift             interface region's flops (at least 0.39 ns at    to G4 (run r30)
     too, and buf_4 gives 0.05 ns                            ff each)
==== ============================================== ======== ================================================ ==========================================

Five faults were found by failing tests after the RTL freeze and mended
at both levels. They are listed in the following table with the run
that found or showed each one (``runs/``).

========================================= ================================ ======================== ========
fault                                     fix                              failing test             run
========================================= ================================ ======================== ========
the frequency-word registers took a       both registers load only with a  testbench, ``registers`` r20, r26
cancelled word after a channel clear      valid word (specification,       and ``pipes`` runs
                                          section 16)
the loops' shifts rounded towards minus   the shifts round to nearest      testbench, ``loops`` run r32
infinity, so the timing integrator        (specification, sections 2,
climbed and the frequency word drifted    5.1 and 5.2)
the core reset's asynchronous assertion   the core reset is asserted on    ``make fifo-reset``      r32
changed the inputs of flops outside it    clk_core edges (specification,
between their edges                       section 10)
a read met by a core reset was            the read data is held through a  testbench, ``resets``    r32
acknowledged with 0                       core reset (specification,       run
                                          section 10)
at power-up the west port showed its      ``frq_valid`` is cleared at once gate-level runs of the   r35, r36
start values as a word after the first    by the ``rst_core_n`` pin        derivative's final
clk_core edge, before the core reset      (specification, section 10)      netlist from seed 1;
acted on it                                                                ``make power-up``
========================================= ================================ ======================== ========

2. Weaknesses
=============

The testbench predicts the symbols that a full history drops from two
offsets of the RTL that the specification does not state (run r09). One
mutant survives: on a read-side reset the clk_core side of the FIFO is
emptied at once instead of two cycles later, which the interface allows
as a decision in transit. The decision feedback is measured at the east
port as the spacing of one channel's decisions, which bounds the loop
and does not count its stages. The ``scan_mode`` arms of the reset
synchronizers and the frequency accumulator's clamp are not reached by
the functional testbench.

Capture (``scan_mode`` at 1, ``scan_en`` at 0) is timed by the capture
stage on the flow's database. It closes there without a repair, because
the flow's hold repair in shift already pads the D paths between the
clock roots. That rests on the sky130 scan flops' Liberty, which gives
the checks of D no condition on SCE (run r14). The stage's repair has
been run only as a trial.

The full-rate derivative has weaknesses of its own. The nine runs of
release 1.x's list rarely decide its waiting order or the ring fetch's
tie-break. The pipes run (run r20) times every frequency word to the
cycle that the waiting order, pipe order and both queues predict, and
a copy of the testbench that served channels in a fixed order, and one
that gave fetch ties to the higher channel, both failed it there. The
queues reach a depth of 2 at most, not their derived depth of 4, and a
search over arrival orders and clears with the timing step held at 0
found none above zero (run r26). A channel enabled while words of its
old session still leave takes samples through the enable's handshake,
and the new session's first sample fixes the cycle of the clear, after
which an old word fails (run r26). The pipes run also found the west port's
channel and word changing between words after a clear, and the
registers run found the same in release 1.x (run r26, *Fleurance-MSD
integration*, section 10.3). Both levels' west interfaces now load
those registers only with a valid word. Six mutants of the derivative's
draw survive or are set aside and none changes what the interface
defines (``signoff/pending``).
The derivative's assertions start at the first reset. From a random
start in Verilator, release 1.x's slot sequencer assertion still fires
at the first clock edge (seed 4 of ten, single run), a state that no
sign-off run uses. The placement estimate of the clock budget
(``make LEVEL=x8 clock-budget``) leaves out the derivative's own tree
structure and the trunk's wire resistance (specification, section
15.11), and reads G2 and G4 over 3.5 ns where the routed tree meets
them.

3. Checks outside the testbench
===============================

A testbench run cannot show that an elaboration fails. The LANES = 6 case
of R11 and R15 is run by ``make lanes-check``, which elaborates the top
with that value and passes only if elaboration stops with an error.
