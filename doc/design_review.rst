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

2. Weaknesses
=============

The testbench does not predict which symbols a full history drops, so in
the history-overflow sessions at 4 lanes only the frequency words are
compared. At 8 lanes the history cannot overflow with legal input. The
``scan_mode`` arms of the reset synchronizers and the frequency
accumulator's clamp are not reached by the functional testbench.

3. Checks outside the testbench
===============================

A testbench run cannot show that an elaboration fails. The LANES = 6 case
of R11 and R15 is run by ``make lanes-check``, which elaborates the top
with that value and passes only if elaboration stops with an error.
