=====================================
Fleurance-MSD detector specification
=====================================

1. Design
=========

Fleurance-MSD is the multi-symbol noncoherent detector of an eight-channel
PCM/FM telemetry receiver (IRIG 106, binary CPFSK, modulation index
h = 0.7). It takes channelized complex samples at up to one per cycle of a
90 MHz clock, interpolates them to four samples per symbol, correlates each
symbol with four reference waveforms, decides each symbol over a window of
five symbols, and hands 8-bit soft decisions to the frame synchronizer. Per
channel, a timing loop steers the interpolator and a frequency loop returns
a correction word to the channelizer's NCO.

The block is one flat level, ``fleurance_msd``, on sky130 (sky130_fd_sc_hd
with the kit's SRAM macros). It holds seven SRAMs and, at 4 lanes, about
56,000 synthesized and 81,000 routed cells, against the first estimate of
37,000. The ports, the register map and the reset behaviour are given in
*Fleurance-MSD interface*.

Throughput is one complex sample per cycle, which is 22.5 Msym/s at four
samples per symbol: one channel at 22.5 Mb/s or eight channels at 2.8 Mb/s.

1.1 Data flow
-------------

The datapath has two halves. The sample half runs in arrival order and
keeps each channel's context in registers, so a sample never waits for
another channel. The symbol half runs in symbol slots, one channel per slot.
The history banks lie between the two halves. The units are listed in the
following table in data-flow order.

============== ============================================================ =============== ========
unit           function                                                     macros          region
============== ============================================================ =============== ========
west interface sample input register, frequency word output register        none            IF
front end      per-channel sample rings, cubic interpolator                 2 x 256x32      G1
correlators    four complex correlations per sample, discriminator          4 x 256x32      G2
metric lanes   window metrics, compare tree, decision, slot sequencer       none            G3
tracking       timing and frequency loops                                   none            G4
output         soft-decision rings, asynchronous FIFO to clk_fs             1 x 1024x8      G3, G4
control        register port, register bank, gate control, resets           none            IF
============== ============================================================ =============== ========

The region names (IF for the ungated interface region, G1 to G4 for the
four gated regions) are those of section 7.

1.2 Sizing parameter
--------------------

``LANES`` sets the number of metric lanes. It takes the values 4 and 8 only,
and any other value stops elaboration with an error. With 8 lanes a symbol
slot is 4 cycles. With 4 lanes each lane serves two hypotheses in turn and a
slot is 8 cycles, so the accepted symbol rate halves. The value is read from
the capability register. The cell counts at both values and the chosen
value are recorded in runs/.

2. Number formats
=================

All arithmetic is on two's complement integers. ``x >>> n`` is an arithmetic
shift right (rounding towards minus infinity). ``rsh(x, n)`` is a shift
right that rounds to nearest with halves away from zero. It is x for n = 0
and ``(x + 2^(n-1) - s) >>> n`` otherwise, where s is 1 for a negative x
and 0 for any other. It is odd-symmetric, so an input of zero mean gives a
result of zero mean. ``clamp(x, lo, hi)`` limits x to the range.
Intermediate values are exact: every sum and product is held wide enough
that it never wraps, and the only loss of precision is where a shift or a
clamp is written. The reference model and the RTL give identical
results bit for bit.

A symbol value is +1 or -1, coded as bit 1 or bit 0. The waveform index of
a symbol with predecessor ``p`` and value ``c`` is ``j = 2*bit(p) + bit(c)``.

A complex word of 32 bits holds the real part in bits 15:0 and the
imaginary part in bits 31:16. A ring word holds a sample as I in bits 11:0
and Q in bits 23:12, with bits 31:24 zero.

3. Front end
============

3.1 Sample rings
----------------

Each channel has a ring of 64 samples. The n-th sample of channel c since
the channel was enabled goes to ring 0 if n is even and to ring 1 if n is
odd, at address ``{c, n[5:1]}``. Each ring is a 256x32 SRAM. The write side
(write pointers and SRAM port 0) is in the interface region, so a sample is
written without waiting for a clock gate. The read side (read pointers,
SRAM port 1 and the interpolator) is in G1.

A channel's backlog is the number of its samples written and not yet read
by the interpolator (write pointer minus read pointer, 0 to 64). A sample
counts in the backlog from the cycle after its write, and a read in the
same cycle does not make room. A sample
that arrives for a channel whose backlog is 64 is dropped, the word at the
read pointer is never written over, and the channel's sticky
ring-overflow flag is set. Samples for a disabled channel are dropped
without a flag.

3.2 Interpolator
----------------

The interpolator resamples each channel to four outputs per symbol with a
cubic (Catmull-Rom) Farrow structure. It keeps per channel the three older
taps ``T0, T1, T2`` in registers, a 16-bit fractional position ``p``, a
fetch count ``F`` (1 or 2), a read pointer ``rp``, the output phase
``n`` (0 to 3) and a symbol count ``s``. A channel starts with all of them
zero, and ``F = 1``.

For each output the interpolator fetches ``F`` samples from the ring at the
read pointer. With ``F = 1`` the taps are ``(xm1, x0, x1, x2) = (T0, T1,
T2, x[rp])``. With ``F = 2`` they are ``(T1, T2, x[rp], x[rp+1])``, where
the two samples come from the two rings in the same cycle. With
``mu = p[15:8]`` the output is:

.. code-block:: text

   k0 = 2*x0
   k1 = x1 - xm1
   k2 = 2*xm1 - 5*x0 + 4*x1 - x2
   k3 = x2 - xm1 + 3*(x0 - x1)
   h2 = k2 + ((k3 * mu) >>> 8)
   h1 = k1 + ((h2 * mu) >>> 8)
   h0 = k0 + ((h1 * mu) >>> 8)
   y  = clamp(h0 >>> 1, -2048, 2047)

for I and Q alike. The output is tagged with its channel, its phase ``n``
and ``s mod 4``.

After the output the position advances:

.. code-block:: text

   adj = (n == 3) ? step(s + 1) : 0
   q   = p + 65536 + adj
   a   = q >>> 16                 (0, 1 or 2)
   p   = q mod 65536
   rp  = rp + F - (a == 0 ? 1 : 0)
   taps = (a == 0) ? (xm1, x0, x1) : (x0, x1, x2)
   F   = (a == 2) ? 2 : 1
   n   = n + 1 mod 4, and s = s + 1 when n wraps

``step(s)`` is the timing step for symbol s (section 5.1); it is 0 for
s < 4. An advance of 0 (the timing phase stepped back) emits an extra
output and reads the last sample again, so the read pointer lags by one.
An advance of 2 fetches two samples for the next output, one from each
ring, so the backlog shrinks again.

The interpolator emits at most one output per cycle. A channel requests
while its backlog is at least its ``F``. The channels stand in a waiting
order, which is channel order after ``rst_core_n``. In each cycle the
first requesting channel in that order is served. Then the served channel
and the channels without a request move to the back of the order, in the
order in which they stood. Round robin was not used because a channel
with an extra output would then wait a whole round of eight cycles for
each output. At full load the interpolator keeps up with a channel whose
symbol period is 4.000 input samples or longer. A faster channel fills
its ring, and samples are dropped by the rule of section 3.1. The periods
that the timing loop follows are given in *Fleurance-MSD interface*,
section 2.

The last sample of a symbol is the last input sample that its
interpolation uses: the newest tap of the symbol's fourth output.

4. Correlators and history
==========================

4.1 Correlation
---------------

The reference waveforms are 16 complex coefficients, ``w[j][n]`` for
waveform j and sample n, in the registers COEF0 to COEF15 (index 4j + n),
each with a 16-bit real and imaginary part. For each output ``y`` of phase
n, every waveform j gives

.. code-block:: text

   pr[j] = (yI*wI + yQ*wQ) >>> 13
   pi[j] = (yQ*wI - yI*wQ) >>> 13

which is ``y * conj(w[j][n])``. Per channel and waveform the products of
the four outputs of a symbol are added (the sum restarts at n = 0). At
n = 3 the symbol's word for waveform j is
``{clamp(sum_pi, -32768, 32767), clamp(sum_pr, -32768, 32767)}``. This is
16 real multipliers of 12 x 16 bits, and 8 x 4 x 2 accumulators.

4.2 Discriminator
-----------------

For the same outputs the correlator unit forms the discriminator
``f = (yQ*vI - yI*vQ) >>> 11``, where v is the channel's previous output
(zero after an enable). Over a symbol, ``bnd = f0 + f1``, ``mid = f2 + f3``
and ``sumf = f0 + f1 + f2 + f3``, which go to tracking with the channel and
``s mod 4`` at the end of the symbol. No decision of the metric lanes is
used.

4.3 History banks
-----------------

Waveform j's words go to history bank j (a 256x32 SRAM) at address
``{2'b00, c, k[2:0]}``, where k counts the symbols written for channel c.
Each bank holds eight symbols per channel. The correlators write through
port 0 (clocked from G2) and the lanes read through port 1 (clocked from
G3).

The lanes still need symbols ``k_next - 2`` onward, where ``k_next`` is the
channel's next window (section 6.1). When a channel already holds eight
such symbols, a new symbol is dropped whole (it is not written and k does
not advance) and the channel's sticky history-overflow flag is set. Its
tracking data is still used.

5. Tracking
===========

5.1 Timing loop
---------------

For each symbol k of channel c, tracking forms the timing error and updates
the loop:

.. code-block:: text

   e    = clamp((bnd * (mid - mid_prev)) >>> 10, -32768, 32767)
   integ = clamp(integ - rsh(e, KI), -16384, 16383)
   step = clamp(integ - rsh(e, KP), -16384, 16383)
   mid_prev = mid

``step`` is written to slot ``k mod 4`` of the channel's step file and is
used as ``step(k + 4)`` by the interpolator. The step is in units of 2^-16
input samples. ``integ``, ``mid_prev`` and the step file are zero after an
enable. KP and KI are fields of LOOP_GAIN.

The shifts round to nearest because ``>>>`` would add about half a unit a
symbol to ``integ`` wherever ``|e|`` is below 2^KI. With small timing errors
the integrator would then climb until the decisions fail, and after a run
without transitions the loop would not lock again.

The step of symbol k must be in the file before the interpolator needs
``step(k + 4)``, at the fourth output of symbol k + 3. Twelve outputs of
the channel, so at least twelve cycles, lie between the two. The path from
the cycle in which the interpolator takes symbol k's last output to the
write of its step is 11 cycles, so the step is in the file from the twelfth
cycle on. Because the step is held in a register file until it is used,
no step is lost while G1 is gated off.

5.2 Frequency loop
------------------

.. code-block:: text

   facc = clamp(facc + rsh(sumf, KF), -131072, 131071)

``facc`` leaves the west port as ``frq_word`` with ``frq_channel``, one
word per symbol. The word is the channel's frequency correction in units of
2^-18 cycles per sample, which the channelizer adds to its NCO frequency.
KF is a field of LOOP_GAIN. The shift rounds to nearest for the reason of
section 5.1, because with ``>>>`` the word would lose about half a unit a
symbol without any offset. Rounding towards zero is not used either, since
it would leave the loop a dead zone around zero in which it cannot settle
at a small offset.

5.3 Frequency-correction latency
--------------------------------

A symbol's word leaves the west port at most 18 cycles after the symbol's
last sample (section 3.2) arrives there. The path is shown in the
following table, counted in clk_core cycles at the west port.

============================================ ======
step                                         cycles
============================================ ======
west input register                          1
ring write, read, data registered on arrival 3
tap selection and polynomial coefficients    1
interpolator (three Horner stages)           3
correlator products and discriminator        1
symbol sums                                  1
frequency loop filter and word register      1
west output register                         1
total (limit 18)                             12
============================================ ======

The six remaining cycles are the largest wait allowed for the sample
inside the front end: the channel's backlog ahead of its last sample plus
the cycles in which the interpolator serves other channels. An output that
a backward timing step adds can only be caught up in a cycle without a new
sample, so the wait depends on the spare capacity of the interpolator. At
the rates accepted with 4 lanes (half a sample per cycle) every channel's
wait is short.

With 8 lanes and eight channels at full load the interpolator has no spare
capacity. Each word then leaves when the waiting order of section 3.2
serves its symbol's last output, and the latency follows the timing loops'
phase excursions without a bound. Up to 43 cycles were measured with
eight channels whose loops pulled their phases back by about two samples.
With a period of exactly 4.000 samples the backlog does not drain, so most
words still take 27 cycles once the loops have locked. One channel at full
load takes 12 cycles plus its lag, which is the number of outputs that
backward timing steps have added and forward steps have not yet taken
back. The full-rate derivative (section 15) therefore has two issue pipes.

6. Metric lanes
===============

6.1 Windows
-----------

Window k of a channel covers symbols k-4 to k. Symbols k-4 and k-3 have
been decided (``d1 = s[k-4]``, ``d0 = s[k-3]``, the newest decision), and
symbols k-2, k-1 and k are hypothesized as ``(a2, a1, a0)``, eight
hypotheses. Window k decides symbol k-2. A channel's first window after an
enable is k = 2; symbols -1 and -2 count as decided +1 with zero words, so
the first decision is that of symbol 0. ``k_next`` is the channel's next
window, and a window is ready when symbol k has been written.

6.2 Metric
----------

The words of a window are those of each symbol for the waveform that its
predecessor and its own value select. Each is rotated by a multiple of
pi/10, which is a multiplication by ``exp(j*m*pi/10)``:

.. code-block:: text

   rot(X, m).re = (X.re*C[m] - X.im*S[m]) >>> 14
   rot(X, m).im = (X.re*S[m] + X.im*C[m]) >>> 14

with the constants of the following table, ``round(16384*cos)`` and
``round(16384*sin)``.

== ====== ======
m  C[m]   S[m]
== ====== ======
0  16384  0
6  -5063  15582
7  -9630  13255
13 -9630  -13255
14 -5063  -15582
== ====== ======

The phase advances by ``7*s`` tenths of pi over a symbol s. Taken against
the start of symbol k-2, the terms are:

================= ================ ===================
term              word             m (mod 20)
================= ================ ===================
symbol k-4 (d1)   X[k-4][j(d2,d1)] 7*(d0 + d1)
symbol k-3 (d0)   X[k-3][j(d1,d0)] 7*d0
symbol k-2 (a2)   X[k-2][j(d0,a2)] 0
symbol k-1 (a1)   X[k-1][j(a2,a1)] -7*a2
symbol k (a0)     X[k][j(a1,a0)]   -7*(a2 + a1)
================= ================ ===================

For each hypothesis h the five rotated terms are added to ``S``, and

.. code-block:: text

   V = S >>> 5                             (real and imaginary parts)
   M = V.re^2 + V.im^2

A rotated term has parts of at most 46,342 in magnitude, so ``|S|`` is at
most 218,136 and V lies within -6,817 to 6,816 for any history words. V is
held in 14 bits and M in 27 bits.

``Mp`` is the largest M over the hypotheses with a2 = +1, ``Mm`` over
those with a2 = -1. Symbol k-2 is decided +1 if ``Mp >= Mm`` and -1
otherwise, and its soft decision is ``clamp((Mp - Mm) >>> 16, -128, 127)``.

Hypothesis ``h = 4*bit(a2) + 2*bit(a1) + bit(a0)``. The angles for a1 and
a0 depend only on the hypothesis, so the lanes hold constant multipliers.
Hypotheses ``2l`` and ``2l + 1`` differ only in a0, so they share the word
and angle of symbol k-1 and the angle of symbol k. One lane circuit serves
each such pair: both at once with 8 lanes, and one after the other with
4 lanes. The term of symbol k has angle 0 where a2 and a1 differ, so those
lanes hold no multiplier for it.

6.3 Decision feedback
---------------------

The decision of window k is d0 of window k+1 of the same channel. With one
channel at full rate the windows of one channel follow in consecutive
slots, so the decision of one window must reach every lane in time for the
next. All terms that depend on the newest decision are computed for both
of its values ahead of time, from decisions that are at least one slot old.
The loop then holds four stages, shown in the following table.

===== =================================================================
cycle work
===== =================================================================
1     select each lane's precomputed sum S by the newest decision, register
2     square the real and imaginary parts, register
3     add the squares, first compare level, register
4     second and third compare levels, decision register
===== =================================================================

The words of the two decided symbols are kept per channel in registers: one
word for symbol k-4 and the two candidates for symbol k-3. They are filled
from the reads of the channel's previous window, and rewritten at the
select cycle of each window (the first cycle at which its newest decision
is known). When the next window of the same channel follows in the next
slot, it takes the new words through a bypass. A slot therefore reads only the
three hypothesized symbols, one read of each bank per cycle in the first
three cycles of the slot (3 x 32 bits x 8 channels of registers). With
4 lanes the slot is 8 cycles and the loop keeps the same four stages.

6.4 Slot sequencer
------------------

A slot starts at the first cycle at which some channel has a ready window
and a slot length (4 cycles, 8 with 4 lanes) has passed since the last
slot started. The sequencer serves ready channels in round-robin order
from the channel after the one last served. The window's soft decision
goes to the output unit with its channel.

7. Output
=========

Soft decisions are kept in per-channel rings of 128 in a 1024x8 SRAM at
address ``{c, index[6:0]}``, written through port 0 (clocked from G3) and
read through port 1 (clocked from G4). A decision that finds its channel's
ring full is dropped and the channel's sticky output-overflow flag is set.
The read side takes the non-empty rings in round-robin order and moves one
decision at a time into an 8-entry asynchronous FIFO, whose read side is in
the clk_fs domain and drives ``fs_valid``, ``fs_channel`` and ``fs_soft``.
The read side never blocks the decision path. The FIFO's pointers are Gray
coded and cross through two-stage synchronizers.

8. Clocks, regions and gates
============================

The clocks are listed in the following table.

========= ================== ============ ====================================
clock     period             relation     use
========= ================== ============ ====================================
clk_core  11.111 ns (90 MHz) main         all processing, register bank
clk_fs    20.0 ns (50 MHz)   asynchronous FIFO read side, east port
clk_cfg   40.0 ns (25 MHz)   asynchronous register port
scan_clk  40.0 ns (25 MHz)   test modes   every flop in modes shift and capture
========= ================== ============ ====================================

Each clock root has a clock mux that selects scan_clk while ``scan_mode``
is 1. clk_core enters at the middle of the west edge and feeds one trunk
along the middle of the logic band. The interface region taps the trunk
first, ungated. Each of the four gated regions leaves the trunk through one
integrated clock gate (sky130_fd_sc_hd__sdlclkp, test enable on
``scan_en``). The regions and their targets are shown in the following
table.

====== ======================================================= ===== ========= =====
region contents                                                gate  insertion skew
====== ======================================================= ===== ========= =====
IF     west port registers, ring write side, register bank,    none  1.8 ns    0.6 ns
       handshake core side, gate control
G1     ring read side, interpolator                            1     3.5 ns    0.6 ns
G2     correlators, discriminator, reference registers,        2     3.5 ns    0.6 ns
       history write
G3     slot sequencer, lanes, compare tree, decision, history   3     3.5 ns    0.6 ns
       read, soft-decision write
G4     tracking, step file, soft-decision read, FIFO write     4     3.5 ns    0.6 ns
====== ======================================================= ===== ========= =====

At least 85% of the block's flops sit behind the four gates. Each SRAM
port is clocked from the region of the logic that drives it: ring writes
from IF and ring reads from G1, history writes from G2 and reads from G3,
soft-decision writes from G3 and reads from G4.

8.1 Tree structure
------------------

The clk_core tree is built by the flow's own script, not by the tree
builder, so that every stage is placed on purpose. At ss_100C_1v60 a
sky130_fd_sc_hd__clkbuf_16 stage costs about 0.45 ns plus 1 ns for every
picofarad that it drives, and a wire costs about 0.27 fF/um, so 400 um of
wire adds about 0.11 ns to its driver and, through the slower edge, about
as much again to the next stage. The gate (sdlclkp_4) is the weakest
stage: it costs 0.45 ns at a light load but 1.4 to 1.8 ns when it drives
0.25 to 0.38 pF of spread wire (run r10). The
structure therefore keeps every weak driver on a short wire and gives
every long wire a clkbuf_16 of its own. The stages are listed in the
following table.

========== ================================================ ===============
stage      placement and load                               regions
========== ================================================ ===============
mux        sky130_fd_sc_hd__mux2_8 at the clk_core pin,      all
           driving buffers beside it only
trunk      one clkbuf_16 beside the mux for each gate,       G1 to G4
           driving the wire to that gate (twice the width
           and spacing of the layer)
gate       at the centroid of its region's sinks, at most    G1 to G4
           1,200 um east of the mux (1,400 um in the
           derivative, section 15)
root       clkbuf_16 beside the gate, at most 8 branches     G1 to G4
branch     clkbuf_16 beside its driver, at most 3 leaves,    all
           or one SRAM pin
leaf       clkbuf_16 at the centre of at most 20 flops       all
           within 100 um
========== ================================================ ===============

The interface region has no trunk, gate or root: the mux drives its
branches directly, so its flops see the mux, a branch and a leaf. A gated
flop sees the mux, the trunk, the gate, a root, a branch and a leaf. The
tracking and output region G4 has a small second cluster (the output
logic and the FIFO's write side, about 190 flops) about 1,000 um east of
its centroid. Leaves further than 600 um from their gate hang on branches
that the gate drives directly, in place of a root, because the long wire
makes such a branch as slow as a root and a branch together. The clk_cfg
and clk_fs roots get the same leaves and branches below their muxes.

The interface region is held in a box of 300 x 400 um at the west end of
the band around the clk_core pin during global placement, so that its
tree stays short. It is therefore clocked about 1.7 ns ahead of the gated
regions, as the clock plan places it. The sign-off command holds port
registers to within 500 ps of the clock's mean arrival (the block has
macros), and lists the west port registers as clocked apart for pin
timing, with the plan's reason, and with them the rest of the interface
region's registers, which the scan-mode reset bypass makes port
registers in shift. Their budgets are still timed against the mean
arrival. The early launch costs hold on the frequency word outputs,
which the repair closes with delay cells, and the sample bus into G1 and
the register writes into the gated regions gain hold risk, which the
repair closes in the same way. The correction bus from G4 into the west
output register loses the 1.7 ns of setup, against a full cycle.

The scan ports are timed on clk_core at its mean arrival, so every chain
starts and ends on a gated flop (section 12), whose arrival lies within
500 ps of the mean. The regions are not balanced against one another
beyond that: delay cells that brought them level moved the means by
0.5 ns a cell and broke the insertion target (run r10).

8.2 Gate enables
----------------

Each enable is computed by a flop in the interface region, so no region
can gate off its own enable, and every enable is timed with propagated
clocks at both corners. An enable flop set at clock edge t lets the gate
pass edge t+1. The enables are:

==== ==========================================================================
gate enable (any of)
==== ==========================================================================
1    a valid sample in the west input register, a channel with backlog, a
     valid stage in the ring read or interpolator pipeline
2    a valid stage in the interpolator pipeline, a busy correlator pipeline, a
     coefficient write
3    a ready window, a history write in flight, a busy lane pipeline
4    a symbol in flight to tracking, a busy tracking pipeline, a non-empty
     soft-decision ring, a decision in flight to the output
all  a channel clear (section 9), for the cycle that carries it
==== ==========================================================================

Because the west input register opens gate 1 while the ring write side runs
ungated, the first sample after a wake or a reset is written and processed.
The enable flops are set by the core reset, so every region is clocked
while the core is in reset and each gate closes at the first edge after the
release at which its region is idle.

9. Channel enable and clear
===========================

Writing CHANNEL_ENABLE with a bit that was 0 now 1 clears that channel: a
one-cycle pulse ``chan_clear[c]`` reaches every unit in a cycle in which all
four gates pass the clock. Each unit then drops every item of channel c
that it holds in a pipeline stage, and returns the channel's state (ring
pointers, interpolator state, accumulators, discriminator, loop state, step
file, history count, window index, decided words and decisions, soft ring
pointers) to its value after reset. A window or decision of the old session
that is in flight is therefore never written to the soft ring and never
becomes a past decision of the new one. Decisions already in the FIFO are
delivered ahead of the new session's.

Disabling a channel stops it taking samples. Work already inside the block
runs to the end and its soft decisions are delivered.

10. Resets
==========

Each domain has its own reset port, released through a two-stage reset
synchronizer of that domain. ``rst_fs_n`` and ``rst_cfg_n`` are asserted
asynchronously. ``scan_mode`` bypasses the synchronizers so that test
controls the resets directly. A reset that acts in another domain reaches
it through a two-stage synchronizer of that domain, on both edges, so
every flop changes on its own clock's edge. The effects and latencies are
given in *Fleurance-MSD interface*.

The core reset is asserted on clk_core edges as well. Its synchronizer
has no asynchronous reset: the first stage samples ``rst_core_n``, and
the second stage falls at the edge after the first one falls, so the core
reset acts at the second clk_core edge after ``rst_core_n`` falls. Several
flops that the core reset does not clear have core flops in their input
cones, and an asynchronous assertion would change those inputs between
their clock edges. The following table lists them.

================================= ============= ===================================================
flop                              reset         input from the core
================================= ============= ===================================================
FIFO write pointer (binary, Gray) ``rst_fs_n``  push, from the second read stage and the channel
                                                clears
FIFO entries                      none          push, with the second read stage's channel and the
                                                soft ring's read data
acknowledge synchronizer, clk_cfg ``rst_cfg_n`` the core's acknowledge
``cfg_rdata``                     ``rst_cfg_n`` the core's read data, which has no reset
regional clock-gate latches       none          gate enables, which the core reset sets to 1
SRAM input registers              none          enables, addresses and write data
================================= ============= ===================================================

The core reset net reaches the clear pins of the core's flops through a
tree that holds delay cells for removal. At ss the clear lands up to about
10 ns after the clk_core edge at which the reset acts, so a flop that the
tree clears changes between edges, at a time that depends on the corner.
The core flops that feed the FIFO's write side, the gate latches and the
west port's word registers therefore have no clear. They take the core
reset on the clock edge as a reset value selected ahead of D, which is
timed like any other path. The following table lists them.

==================================== ================= =============================================
flop                                 unit              receiver
==================================== ================= =============================================
``stage2_valid``, ``stage2_channel`` output, second    FIFO write pointer and entries
                                     read stage
``rd_data``                          soft ring         FIFO entries
``chan_clear``                       register bank     FIFO write pointer and entries, and the core
``gate_enable``                      gate control      regional clock-gate latches
``frq_channel``, ``frq_word``        west port         the receiver outside the block
==================================== ================= =============================================

These flops take the reset one clk_core edge after the rest of the core,
at the third rising edge after ``rst_core_n`` falls.

No flop that the tree clears may reach, through logic alone, the D or
enable input of a FIFO flop or of a flop in the clk_fs or clk_cfg
domain, a gate enable or an output port. The exceptions are the
acknowledge, which keeps its clear because it enters the clk_cfg
synchronizer, and ``frq_valid``, which the pin holds cleared (below). The SRAM macros' input
registers are outside this rule and still take enables and addresses from
flops that the tree clears. The data registers of the metric lanes carry
no reset and are qualified by valid flags that the core reset clears.

The west port's ``frq_valid`` is cleared by the ``rst_core_n`` pin itself,
at once, as ``fs_valid`` and ``cfg_ack`` are by their own resets. At
power-up the core reset synchronizer starts from any state and acts at
the first or second clk_core edge, and a flag that waited for it would
show its start value as a word after the first edge. The word registers
load only while the pin is high, so they hold from the fall until the
core reset clears them. The pin rises while the core reset still holds
the flag's D at 0 for at least two edges, so its release needs no
synchronizer. While the pin is low the flag is held cleared, so the core
reset's clear, which lands between edges, cannot reach it through the
tracking unit: the core reset falls only at an edge after one that
sampled the pin low, and the pin stays low for at least four clk_core
cycles.

The core's read data register holds the value of the last read through a
core reset. An acknowledge that is already in the clk_cfg synchronizer
when the reset acts therefore carries the value that was read.

The FIFO write pointer is never reset by ``rst_core_n``. When the core is
reset, the clk_fs side learns of it through its synchronizer, holds
``fs_valid`` low and empties the FIFO by moving its read pointer up to the
write pointer in one step, and only then lets the core out of reset. The
core can push up to three decisions after ``rst_core_n`` falls, at the
first three clk_core edges, because the second read stage takes the reset
one edge after it acts. The flush removes them too. The jump is
safe because the core writes nothing while it is held in reset and its
copy of the read pointer settles before the release. Outside a core
reset each pointer moves by one Gray step at a time, and no word that was
never a decision is ever presented. While ``rst_fs_n`` is also low the
FIFO counts as emptied, so a power-up with every reset low cannot
deadlock.

11. Floorplan
=============

11.1 Outline
------------

The SRAMs are 479.78 x 397.50 um (256x32) and 455.30 x 446.46 um
(1024x8), 1.348 mm2 together. Utilization is standard cells, diodes,
taps and macros over the core area, with a target of 46%, and is
measured on the routed block. The trial outline was derived from the
synthesized cell area with 8% added for placement. The first full pass
(run r06) showed that the routed block holds a third more cell area than
the scan netlist, so the outline was fixed at RTL freeze from the routed
area of that pass, as shown in the following table.

================================== ===================
item                               value
================================== ===================
routed cell area (run r06)         781,486 um2
taps                               48,794 um2
SRAMs                              1,347,549 um2
core at 46%                        4.734 mm2
core, 1.5:1, whole sites and rows  2,668.00 x 1,778.88 um (4.746 mm2)
die (10 um margin)                 2,688.24 x 1,800.64 um (4.841 mm2)
================================== ===================

The die area and aspect ratio are held by the sign-off command as goals
(4.80 to 4.87 mm2, 1.48 to 1.52). The growth from the scan netlist to
the routed block is accounted by class in run r11.

11.2 Macros and band
--------------------

The SRAMs sit in two rows along the north and south edges, with a band of
logic between them, about 835 um high under the soft-decision memory and
884 um elsewhere. The north row holds ring 0, history
banks 0 and 1 and the soft-decision memory. The south row holds ring 1 and
history banks 2 and 3. Each SRAM's read port (port 1) faces the band: the
north row is mirrored (MX) and the south row is upright (R0). The write
ports face the die edge and are reached through a 50 um channel along each
edge and 60 um gaps between macros. The rings sit at the west end, next to
the interface that writes them. All positions, the band and the pin
regions are found from the outline and the macro sizes by the floorplan
script.

Logic runs west to east through the band in data-flow order: west
interface, interpolator, correlators with tracking to their south, metric
lanes between the history banks, compare tree and decision, and output
logic under the soft-decision memory with the FIFO beside it. The
register port and scan pins are on the east third of the south edge,
where no macro sits.

The north row ends at x = 2,125 um and the south row at 1,609 um, so two
areas hold no macro: the east end of the die beyond the north row (about
540 x 1,760 um) and the south-east corner beyond the south row (about
1,060 x 460 um). They are used as follows. The register port's clk_cfg
flops are held at its pins in the south-east corner during global
placement, so that its tree is short and the long wires are the
handshake's crossings, which are bounded by a period. The interface
region's flops are held in a box at the west end of the band (section
8.1). The east end is left without logic on purpose. The FIFO is not held
at the east edge, because held there it drew the tracking and output
region out to twice its span and broke its insertion target (run r10),
and a lower placement density that spread the band into the east end
would lengthen every gated region's tree in the same way. The band's
tightest global-route edge is at 103% of what detailed routing can fill,
with no edge short of tracks, so the band needs no relief there.

11.3 Routing and power
----------------------

Signals route on met1 to met4. The power grid uses met4 and met5, with the
block's supply pins on met5, and a macro grid joins each SRAM's supply to
the straps. The static IR drop on each rail must be 3% or less, with each
SRAM counted at 5 mW.

12. Test
========

The block has full scan in 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``)
shifted by scan_clk at 25 MHz. Flops are swapped to scan flops after the
floorplan and stitched by location after the first global placement. A
chain stays within one clock root or crosses it through a lockup latch,
and never ends on a synchronizer's first stage. In mode shift the SRAMs are
deselected and ``scan_en`` has its own buffer tree. The RTL ties
``scan_out`` low, and equivalence compares the functional mode with
``scan_en`` at 0.

The chains are 984 and 985 flops long and cut the band into strips from
west to east. Every chain starts and ends on a flop of a gated clk_core
region, never on a synchronizer's first stage, so that the scan ports
meet registers near the clock's mean arrival in every mode. Within a
strip the gated flops run up the west half and back down the east half,
so that both ends lie near the scan pins, and the ungated interface flops
and any clk_cfg or clk_fs flops are cut in as one detour where it adds
the least wire. A lockup latch (sky130_fd_sc_hd__dlxtn_1), open while its
launching clock is low and clocked from the launching flop's own clock
net, stands at every change of root and where a chain steps from the
early ungated tap into a gated region, five latches in all (run r12).
In shift all three roots run on scan_clk, and the clk_cfg and clk_fs
trees are much shorter than clk_core's, so delay cells on the scan side
of their clock muxes bring their shift arrivals level with clk_core
without touching functional timing. In functional mode the scan pins are
timed on clk_core at 50% of the period, as in shift, so that no endpoint
is left unconstrained.

The block has three modes, set by the two test controls as the following
table shows.

======== ============= =========== ===============================================
mode     ``scan_mode`` ``scan_en`` clocking and timing
======== ============= =========== ===============================================
func     0             0           clk_core, clk_fs and clk_cfg on their roots;
                                   the paths between roots are crossings, bounded
                                   by a maximum delay, with hold not checked
shift    1             1           every root on scan_clk, scan flops on SCD, the
                                   four gates open, resets bypassed
capture  1             0           every root on scan_clk, scan flops on D, the
                                   gates on their functional enables, resets
                                   bypassed
======== ============= =========== ===============================================

In capture the paths between the roots, and from the interface region to
the gated regions, are ordinary scan_clk paths with the skew of the roots'
trees, and the reset ports act on the flops through the bypass. Capture
is timed with scan_clk at 40 ns, the uncertainty and derates of the other
modes, and every timed port, the resets among them, at 50% of scan_clk
with a minimum of 0 (constraints/capture.sdc).

Capture is timed by the capture stage (``eco/capture.tcl``) on a copy of
the flow's final database, beside func and shift. The stage pads every
capture path that misses hold or setup with buffers and delay cells on
its data side and routes only what it changed. Where nothing misses, it
writes the database unchanged. Few misses are expected, because the
Liberty of the sky130 scan flops gives D's setup and hold no condition
on SCE. The flow's shift timing therefore already times the D paths
between the roots on scan_clk, and its hold repair in shift pads them.

13. Sign-off
============

The block is one flat level, so flat timing across a hierarchy is the
level's own timing and needs no separate run. The sign-off command checks
the testbench on the RTL and the netlists, coverage and mutants,
equivalence, crossings, timing in every mode at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 with extracted parasitics, the layout, the
power grid, static IR drop, DRC and LVS. Release 1.x is signed off by
the configuration fleurance_msd_spares in the modes func, shift and
capture, on the layout with spares (section 17.6), and the derivative
by fleurance_msd_x8 in the same modes. The project's own checks cover
what the sign-off command does not measure:

* the clock report, with insertion delay, skew and enable slack per
  region and the gated share of flops
* a scan shift simulation through every chain
* a four-state simulation in which no control output is unknown after
  reset
* the unit test of the core reset across FIFO pushes (``make
  fifo-reset``), which sweeps the fall of ``rst_core_n`` across the push
  edge of every write pointer
* a structural check of the core reset's boundary against the table of
  section 10 (``make reset-domains``)
* the placement check against the floorplan and scan targets
* the spare check against the plan of section 17

The testbench follows the history banks and the slot sequencer cycle by
cycle from the frequency words, so it predicts every symbol that a full
history drops and compares the decisions above the accepted rate as well.
The prediction uses two offsets of the RTL that this specification does
not give: the written count and the window index take effect two cycles
after the history write and the slot start. The decision feedback is
measured as the spacing of one channel's decisions at the east port while
its windows follow in consecutive slots. It is checked against one symbol
at full rate, which is 4 cycles with 8 lanes and 8 cycles with 4 lanes.
The loop inside the lanes cannot be seen at the ports, so the figure
bounds the feedback and does not count its stages. A read-side reset may
lose a decision that leaves a soft-decision ring in its first two clk_core
cycles, which the interface counts as in transit, so the testbench cannot
tell whether the clk_core side of the FIFO is emptied at once or two
cycles later.

14. RTL freeze
==============

The RTL was frozen at commit 94dc505. At freeze the block synthesized to
55,262 cells with 7,876 registers at LANES = 4, whose area with every
flop counted as its scan flop is 585,047 um2. The outline of section
11.1 is fixed from then on. An RTL change after the freeze needs a
reason from a report, a review or a failing test, given in its commit,
and the block is then laid out again from the current RTL on the fixed
outline. Synthesis names the bits of unpacked arrays as the sign-off
command's RTL reader does, which changes no logic.

15. Full-rate derivative
========================

15.1 Scope
----------

The full-rate derivative, level ``fleurance_msd_x8``, is the block at
``LANES = 8`` with a front end that serves two outputs per cycle. It
accepts one sample in every clk_core cycle over all channels, 22.5
Msym/s, as one channel at 22.5 Mb/s or eight at 2.8 Mb/s. Its function is
that of sections 2 to 10 bit for bit: every frequency word, soft decision,
flag and register read equals the reference model's. Ports, clocks,
resets, the register map, the seven SRAMs, the five clock regions and
their targets are those of release 1.x. Its modes are func, shift and
capture, and capture is timed in the normal flow. The top module is
``fleurance_msd`` with ``LANES = 8`` in a top file of its own. The units
that change are files of their own, and every other unit is shared with
release 1.x.

This section gives only what differs from sections 2 to 14. Where it is
silent, those sections hold.

15.2 Why one output per cycle is not enough
-------------------------------------------

At eight channels and full load the interpolator must emit 4/T outputs
per cycle summed over the channels, which is exactly 1.0 at a symbol
period T of 4.000 samples, and more while a timing loop steps back,
because a backward step emits an extra output without taking a sample.
With one output per cycle there is no spare capacity, so the extra
outputs of one channel delay all others and only the timing loops' phase
excursions bound the backlog. The block of sections 3 to 14 built at
``LANES = 8`` therefore has no bound on the frequency-correction latency
at full load (section 5.3). With eight channels that pull their phases
back by about two samples it reaches 43 cycles against the limit of 18,
and at a period of 4.000 samples most words still take 27 cycles once
the loops have locked. The derivative therefore gives the front end a
second issue pipe, which leaves about half of its capacity spare at full
load.

15.3 Front end
--------------

The ring write side, the ring-full rule and the drop rule are those of
section 3.1. The interpolator arithmetic and the per-channel state (taps,
``p``, ``F``, ``rp``, ``n``, ``s``) are those of section 3.2. Two issue
pipes, pipe 0 and pipe 1, each take at most one output per cycle, and a
channel is served by at most one pipe in a cycle.

**Prefetch.** Each channel has four prefetch registers, addressed by the
sample index mod 4, which hold samples at and after its read pointer
before they are issued. Two fetch pointers per channel, ``fe`` and ``fo``,
give the next even and the next odd sample index to fetch. They are 0 and
1 after an enable. In each cycle, port 1 of ring 0 fetches for one
channel the sample at ``fe`` and port 1 of ring 1 the sample at ``fo``.
A channel asks ring r for its sample x (``fe`` for ring 0, ``fo`` for
ring 1) when

.. code-block:: text

   x counts in the backlog (written in an earlier cycle), and
   x - rp < 4

with ``rp`` and the write count as they stand at the start of the cycle.
Each ring serves the asking channel with the smallest ``x - rp``, ties
going to the lower channel number, reads address ``{c, x[5:1]}`` and
advances that channel's pointer by 2. A sample fetched in cycle t is
usable for issue from cycle t+2, when its data leaves the ring's read
register. It is written to its prefetch register at the end of cycle t+2
and is usable from there until it is issued. No output reads an SRAM in
its own issue cycle. A fetched sample is still in the backlog until it is
issued, so the ring-full rule counts it, and the word at the read pointer
is never written over.

**Issue.** A channel requests in cycle t when the samples ``rp`` to
``rp + F - 1`` are usable in cycle t. The channels stand in a waiting
order, which is channel order after ``rst_core_n``. In each cycle the
first requesting channel in that order is served by pipe 0 and the second
by pipe 1. Then the served channels and the channels without a request
move to the back of the order, in the order in which they stood. A
channel clear does not change the order. The output of pipe 0 is ahead of
that of pipe 1 wherever the two are put in one order (pipe order). Each
served channel updates ``p``, ``F``, ``rp``, ``n`` and ``s`` as in section
3.2 in the issue cycle, and the issue register takes the output's samples
from the prefetch. The step of an output with ``n = 3`` comes from a
step-file read port of its pipe, so the file has two read ports.

**Interpolator.** The two pipes carry the arithmetic of section 3.2 in
five stages: sample selection (the issue register), tap selection and
coefficients, and the three Horner stages. The tap registers ``T0`` to
``T2`` of a channel are shared by both pipes. They are read and updated
in the tap stage, the cycle after issue, by the pipe that carries the
channel, as in release 1.x, so a channel served by pipe 0 in one cycle
and by pipe 1 in the next finds its taps updated. An output leaves the
interpolator five cycles after its issue.

15.4 Correlators and symbol sums
--------------------------------

Each pipe's output is correlated and discriminated as in sections 4.1 and
4.2, so the unit holds 32 real multipliers of 12 x 16 bits for the
correlations (the three-multiplication form, which gives the same
integers, needs 24) and two discriminators. The per-channel previous
output and the symbol sums have one update port for each pipe. Both pipes
have equal length, so the two outputs in any stage belong to different
channels. At the end of a symbol (``n = 3``) the pipe's symbol enters the
history write queue and goes to tracking. Two symbols can therefore end
in one cycle.

15.5 History write queue
------------------------

Each entry holds a channel and its symbol's four words. Up to two entries
enter per cycle, in pipe order, and one leaves per cycle, the oldest. An
entry that enters an empty queue leaves in the same cycle, so a single
symbol keeps the timing of section 4.3. The entry that leaves is handled
as the end of a symbol in section 4.3: it is written to the four banks
at ``{2'b00, c, k[2:0]}``, or dropped whole with the history-overflow
flag when the channel already holds eight symbols that the lanes need.
A channel clear cancels the channel's entries, which still take their
turn to leave. While the queue holds an entry, the correlator unit
counts as busy for the gate enables of section 8.2, so gates 2 and 4
stay open until it is empty.

The queue never overflows. A channel ends a symbol once in four of its
outputs, and a channel gets at most one output per cycle, so each
channel has at most three outputs of a symbol done before any interval.
Over L cycles the two pipes issue at most 2L outputs, so at most
(2L + 3 x 8) / 4 = L/2 + 6 symbols end, and never more than 2L. With one
entry leaving in every cycle of the interval, the queue holds at most
min(2L, L/2 + 6) - L entries, which is largest at L = 4: four entries.
The queue has four entries. An entry waits at most four cycles: eight
symbols that end two per cycle in cycles 0 to 3 leave in cycles 0 to 7.
The largest depth found is two entries, reached with the timing steps
of the pipes run (runs r20 and r26). A search over every arrival order
and every clear of one channel, in a cycle model of section 15.3 that
holds the timing step at 0, found no depth above zero (run r26). It
leaves the timing steps out and is a search, not a proof.

15.6 Tracking and the frequency-word queue
------------------------------------------

Tracking takes the symbols of both pipes in one cycle and updates each
channel's loops as in sections 5.1 and 5.2. Its per-channel state and
the step file have one write port for each pipe, and the step file two
read ports (section 15.3). The step of symbol k is written ten cycles
after the interpolator issues the symbol's last output, so it is in the
file before ``step(k + 4)`` is needed, at least twelve cycles later.

The new frequency words enter the frequency-word queue in pipe order,
one cycle after their symbols enter the history write queue, and one
word leaves per cycle, the oldest, to the west output register. An entry
that enters an empty queue leaves in the same cycle, so a lone word
keeps the timing of release 1.x. A symbol whose channel is cleared
between the two queues enters the word queue as a cancelled entry, and a
clear cancels a channel's entries in the queue, which still take their
turn. Both queues therefore see the same entries one cycle apart, let
one leave per cycle, and serve in pipe order with the same waits, so
every history write keeps the fixed offset from its symbol's frequency
word that release 1.x has (section 13). The frequency-word queue has four
entries by the derivation of section 15.5, and the search and runs of
that section found it no deeper than the history write queue, two
entries at most. While it holds an entry, tracking counts as busy for
gate 4.

15.7 Frequency-correction latency
---------------------------------

The fixed path of section 5.3 gains one cycle, the issue register
between the prefetch and the interpolator, so it is 13 cycles. Two waits
come on top: the front-end wait, the cycles by which an output issues
after its last sample becomes usable, and the wait in the frequency-word
queue.

A channel's lag is the number of outputs that its timing loop has added
ahead of its newest sample, net of those it has taken back. A backward
timing step adds one, and a forward step, whose next output fetches two
samples, takes one back. An output can only be caught up in a cycle in
which the channel has no new sample, so a channel alone at full load
keeps its lag. Its latency is 13 cycles plus its lag, which follows its
timing loop's phase: a channel that starts at ``p = 0`` and pulls its
phase back by up to two samples has a lag of up to two, and 15 cycles.
The 18-cycle limit holds for one channel as long as its phase has moved
back by no more than five samples net since its enable.

At eight channels each channel takes a sample every eight cycles on
average and can take an output in every cycle, so a lag is caught up
within a few cycles and does not last. The waits there come from
channels that share the two pipes and from symbols that end together.
The worst case found is all eight channels ending their symbols within
four cycles with both pipes busy, where the front-end wait and the word
queue's wait add to four cycles for every word. The word queue alone can
hold a word for up to four cycles (section 15.5), but only after words
that left the front end without waiting. The budget is shown in the
following table.

=================================================== ============ ===========
step                                                8 channels   1 channel
=================================================== ============ ===========
fixed path of section 5.3                           12           12
issue register                                      1            1
front-end wait and frequency-word queue together    4            0
lag of the channel's own timing loop                0            2
total (limit 18)                                    17           15
=================================================== ============ ===========

The eight-channel row is the worst case worked out, not a proof over
every arrival pattern. The testbench measures the largest latency of
every run that checks it, prints it as ``FIGURE
frequency_latency_cycles``, and runs both the case of eight channels
that start together and one channel that pulls its phase back.

15.8 Accepted rates and arrival order
-------------------------------------

The accepted range at every channel, at full load, is that of release
1.x: the symbol periods that the timing loop follows, 4.000 to 4.012
samples at the reset gains (*Fleurance-MSD interface*, section 2). With
eight lanes a slot starts at the first cycle at which a window is ready
and four cycles have passed since the last slot started (section 6.4),
so the lanes take at most one window per 4-cycle slot, which is exactly
the symbol rate at a period of 4.000. The history banks are then the
only buffer against bursts, and a backlog that pull-in leaves does not
drain at exactly 4.000.

The channelizer delivers the channels' samples interleaved. The
accepted arrival order at full load with several channels is one in
which a channel's samples are spread evenly, each within one cycle of
its own share of the cycles (for example, channels in turn). Samples of
one channel that arrive in a block of 24 or more while the other
channels also have symbols in flight can fill that channel's history
even at a period of 4.000, because the sequencer serves the other
channels in turn while the block's symbols end every four cycles. Such
an order is outside the accepted range, and its drops follow section
4.3 and are flagged.

A period below 4.000 at full load is an over-rate case. At eight channels
and 3.998 samples, symbols arrive at 0.250125 per cycle against 0.25
served, so a channel's history fills after about 320,000 cycles and then
drops a symbol about every 64,000 cycles, by the rule of section 4.3. One
channel alone at a period below 4.000 needs more than one output per
cycle, so its backlog grows by about 4/T - 1 samples a cycle until its
ring is full and samples are dropped by the rule of section 3.1. The
testbench predicts both kinds of drop and their flags, with periods far
enough below 4.000 that the drops come within a short run.

15.9 History occupancy
----------------------

A channel's history occupancy is the number of its written symbols that
no window has taken yet. At eight channels, a period of 4.000 and the
accepted order, each channel writes a symbol every 32 cycles, and the
slot sequencer's round over eight ready channels also takes 32 cycles, so
the occupancy neither drains nor grows. It keeps the value that the
channels' phases and the pipes' order leave. A channel is served within
one round of the sequencer, in which it writes at most one more symbol,
so the occupancy stays at one or two symbols, plus one for each 32 cycles
by which a front-end backlog brings a channel's symbols forward. The
history holds up to six such symbols before it drops one (section 4.3).
The block with one issue pipe at eight lanes gave one or two (run r16).
The largest occupancy measured per channel is recorded in runs/ with
each full-load run of the derivative.

15.10 Cells by unit
-------------------

The derivative was estimated at about 76,000 synthesized cells before its
RTL. Its first synthesis gave 92,597 cells with 10,809 registers (run
r17), 22% more. The planned size is 140,000 cells, and the sign-off
command's size check bounds the synthesized count at 1.5 times that,
210,000 cells. The placed and routed count is recorded, not bounded. The
units synthesized alone at the slow corner are compared with those of
the block with one issue pipe, built at 8 lanes (run r17), in the
following table, which replaces the estimate.

=================================== ============ ============ ============
unit                                one pipe,    derivative   estimate of
                                    8 lanes                   the increase
=================================== ============ ============ ============
front end with its interpolator     8,402        18,475       5,000
correlators with the history queue  15,851       32,271       8,000
tracking with the word queue        3,849        7,163        1,500
whole block                         61,007       92,597       14,500
=================================== ============ ============ ============

The estimate counted the multipliers but not the selection logic around
the prefetch registers and the second update port of every per-channel
store, which about doubles each changed unit. The routed block holds
about 134,700 cells (run r18), about 42,000 more than synthesis gave,
which the repairs and the clock tree add.

15.11 Floorplan and clock budget
--------------------------------

The macro rows, their orientation and the pin edges are those of section
11.2. The band of logic keeps release 1.x's placement density and its
west-to-east order, and grows east by the added cell area and no more.
The core east of the band's end stays free of logic, because a band
spread out at a lower density lengthens every gated region's tree (run
r10). The trial outline comes from the first synthesis's cell area at
46% utilization and 1.5:1, wide, with the growth to the routed block that
release 1.x showed (run r11). The outline is derived again at the RTL
freeze from the routed cell, tap and macro area of the first full pass.

In release 1.x the farthest gated region reached 3.364 ns of insertion
at ss against 3.5 ns, measured on a layout with gates up to 1,400 um
from the clock mux. At about 0.22 ns per 400 um of trunk at ss, the 136
ps of margin covers about 250 um of added trunk. At 76,000 cells the
core is about 9% higher than release 1.x's and the band about 16 to 22%
longer, which moves the farthest gates 220 to 300 um east, to about
1,650 um from the mux and 3.49 to 3.53 ns. The reach of section 8.1
therefore does not hold for the derivative. Each region's insertion is
budgeted from the band length of the trial outline before placement,
and at least 0.1 ns is won back on the longest trunk by a measure of the
tree structure, which the derivative's flow records with its figures at
placement and on the routed block.

The derivative's tree differs from section 8.1 in four ways (runs r17,
r19 and r23). G2 and G3 share one trunk driven by an inverter pair, a
clkinv_16 beside the mux and a clkinv_4 beside each gate, which carries
the wire to gates up to 1,850 um east of the mux. The trunks are routed
at the layers' own width and spacing, and the paired trunk has no
repeater, because a clkbuf_16 halfway or beside G2 cost G2 or G3 more
than the shorter wire gained. Routed over 2,545 um it reads 0.65 ns of
slew at its far inverter against 0.75 ns. An SRAM clock pin more than
600 um from its branch gets a leaf half way along. A region's roots take
up to 12 branches, and relays stand only beyond 1,200 um (Manhattan
distance), because every load on a gate costs its whole region about
0.03 ns. The eight output-overflow flags of the status word, which the
soft ring's pointers in G3 drive across the die into the register bank,
are clocked through a clkbuf_2 on their leaves, later than the rest of
the interface region and within its insertion and skew targets. Their
function and their timing at the register port are unchanged.

The flow extracts with the kit's resistance of each cut (via3 3.41 ohm,
via4 0.38 ohm), as sign-off does, and then reads the trunk's slew and
hold at ff within 0.015 ns of the sign-off command (run r22). The
routed insertion at ss is 1.669 ns in the interface region and 2.762,
3.315, 3.232 and 3.114 ns in G1 to G4, with skew at most 0.423 ns (run
r23). ``make LEVEL=x8 clock-budget`` estimates insertion on the placed
block by scaling release 1.x's routed insertion with each region's
distance to its far sinks, and prices the paired trunk by its wire
capacitance alone. It leaves out the derivative's own tree structure
and the trunk's resistance, reads G2 and G4 over 3.5 ns where the
routed tree meets them, and serves to compare placements. The routed
clock report decides.

15.12 Test and verification
---------------------------

Scan, the three modes and the own checks are those of section 12 and 13.
The testbench's ring follower follows the rule of section 15.3 with eight
lanes (prefetch, two pipes and the waiting order) and that of section 3.2
with four. An over-rate run at eight lanes predicts the ring and history
drops of section 15.8. Every run that checks latency prints the largest
frequency-correction latency as ``FIGURE frequency_latency_cycles``. The
reference model is unchanged.

15.13 RTL freeze and outline
----------------------------

The derivative's RTL was frozen at commit eba9970 and its testbench at
commit 5b955d5. The rule of section 14 applies to both, and an RTL
change in a module that both levels share is made at both levels.

The outline is fixed from the routed cell, tap and macro area of the
first full pass at 46% and 1.5:1, wide, as shown in the following table.

================================== ========================================
item                               value
================================== ========================================
routed cell area (run r18)         1,198,491 um2
taps                               71,644 um2
SRAMs                              1,347,549 um2
core at 46%                        5.6906 mm2
core, 1.5:1, whole sites and rows  2,921.46 x 1,947.52 um (5.6896 mm2)
die (10 um margin)                 2,941.70 x 1,969.28 um (5.7930 mm2,
                                   aspect 1.494)
================================== ========================================

16. West port word hold
=======================

The west interface's 21 frequency-word registers (``frq_channel``, 3
bits, and ``frq_word``, 18 bits) load only with a valid word from the
tracking unit and ``rst_core_n`` high, while ``frq_valid`` is loaded in
every cycle. A word
that a channel clear cancels in the tracking unit's output register
therefore never reaches the port, and both outputs keep the last word's
values between words, as *Fleurance-MSD interface*, section 3,
requires. The derivative's west interface does the same.

17. Spare cells
===============

The block carries spare cells and their tie cells, so that a later
change of a few gates can be made in metal (met1 to met4 and their vias)
with every cell in its place. The spare stage (``eco/spares``) adds them
to a copy of the capture stage's final database of the same build.
Nothing else changes: the netlist is the flow's, and the floorplan,
pins, clock trees, scan chains and every cell of the start stay as they
are. The plan below is written in ``eco/spares/plan.toml``, which the
spare stage and the spare check (``scripts/spare_check.py``) both read.
The procedure for using the spares is given in *Fleurance-MSD
integration*, section 13.4.

17.1 Detour budget
------------------

A metal-only fix puts a spare into a net: the net's driver gets the wire
to the spare and the spare's input, and the spare drives the wire to the
load. The path then gains the spare's own stage, which the change needs
in any layer, and a detour, which the spare's distance from the fix
point adds: the driver's extra delay for the wire and the spare's pin,
the spare's extra delay into its output wire, and both wires. The table
below gives both at the slow corner (ss, 100 C, 1.60 V) from the kit's
Liberty, for a fix point driven by a nand2_1 (the block's commonest
cell) with 10 fF of load and a 0.30 ns slew, and a load pin of 2.5 fF;
the wire is the mean of met2 and met3 in the flow's RC settings. It is
generated by ``scripts/spare_budget.py`` (``make spare-budget``).

.. include:: spares/spare_budget.rst

The budget that a spare may add at ss was estimated at about 0.5 ns,
stage and wires, with a grid pitch of about 100 um. Against the kit's
slow Liberty that estimate does not hold: a spare's own stage alone is
0.14 ns (inv_4) to 0.76 ns (mux2_1), and 1.19 ns for the delay cell, and
a detour stays within 0.5 ns only up to about 25 um for every kind (50
um for a22o_1, inv_4, buf_4, buf_2, nand2_1 and mux2_1). A grid that
placed every kind within 25 um of every logic cell would need about nine
times the groups below, some 5 points of utilization, against the
bound of 46% +-1. The pitch is therefore set by the area. The spares may
take the bound of 47% less the base utilization of the layout that they
are placed on, and the base moves by a few tenths of a point from one
layout to the next. The plan is sized for a base of up to 46.3%, which
leaves 0.7 points of the 4.746 mm2 core, about 33,000 um2, for at most
about 250 groups of about 131 um2. Over the logic's 1.9 mm2 a pitch of
100 um takes about 190 points. The spare check holds the layout with
spares to the bound (section 17.4).

With every other row shifted by half a pitch, no place of the plane
lies further than 75 um (Manhattan) from a grid point, where a square
grid of the same density leaves 100 um; the cover that the spare check
holds the layout to is 100 um, the 75 um of the grid and 25 um for the
spread of a group's cells round its point. The detour budget is then
0.5 ns for what the distance adds, and it holds:

* up to 75 um for buf_4 and buf_2 (0.46 and 0.48 ns), the kinds that
  the repair stages use;
* up to 50 um for a22o_1, inv_4, nand2_1, mux2_1 and the delay cell
  (0.38 to 0.43 ns), and at 75 um they add 0.55 to 0.62 ns;
* not beyond 25 um for nor2_1, a21oi_1, o21ai_1 and xor2_1, which add
  0.79 to 0.85 ns at 75 um.

Which paths a spare fix can serve follows from their setup slack in
func at ss, which the spare stage writes in bins for its start
(``slack_bins.rpt``), as shown in the following table.

================== =============================================================
setup slack, ss    what a spare fix can use
================== =============================================================
1.4 ns or more     any combinational kind at the grid's worst distance (mux2_1
                   at 75 um: 0.76 + 0.60 ns)
1.0 to 1.4 ns      a buffer, an inverter or a NAND gate at the grid's worst
                   distance (0.69 to 0.79 ns with its own stage)
0.5 to 1.0 ns      a spare within about 25 um
under 0.5 ns       no detour: a fix needs a base-layer change
================== =============================================================

Hold: the delay cell dlygate4sd3_1 gives at least 0.39 to 0.44 ns at ff
into 25 to 100 um of wire (table above), against about 0.05 ns for a
buf_4. A new path from the interface region, whose tap is about 0.5 ns
earlier at ff than those of the gated regions, into a
gated region's flop misses hold by about 0.4 ns at ff, in shift as well,
since the scan flops' D checks do not depend on SCE. One delay cell
covers it, and two leave margin.

17.2 Kinds in a group
---------------------

Every group has one tie cell, sky130_fd_sc_hd__conb_1, and these spares
(17, 127.6 um2; 131.4 um2 with the tie cell):

================= ===== ==========================================================
cell              count why
================= ===== ==========================================================
a22o_1            2     a register's load enable, or an AND-OR of two terms
inv_4             1     a select's complement, or a strong inverter
buf_4             1     a select's buffer, or a repair buffer
buf_2             2     the repair stages' buffers and resizes, the commonest
                        buffer of the block
nand2_1           2     the block's commonest cell, any gate of two NANDs, or
                        an inverter with one input on HI
nor2_1            2     the usual small fix
a21oi_1           1     the usual small fix
o21ai_1           1     the usual small fix
mux2_1            1     a select without an inverter
xor2_1            1     a parity or compare fix
dlygate4sd3_1     1     hold, section 17.1
sdfrtp_1          1     a flop of the block's flop type, for new state
================= ===== ==========================================================

The commonest kinds (a22o_1, buf_2, nand2_1, nor2_1) come two to a
group, so that a change of a few gates finds them in one group.
Variants of the standard group:

* hold groups: a group of G1 to G4 whose point lies within 200 um of a
  flop of the interface region has a second delay cell (141.4 um2);
* port groups: beside the output registers of each edge, in addition to
  the grid, a standard group with six more a22o_1 (eight in all, 183.9
  um2), so that a load enable in front of every output register of an
  edge can be made of spares;
* edge groups: standard groups that the stage adds where the grid's
  groups leave logic cells without a kind within the cover (section
  17.4).

17.3 Ties
---------

Each spare input is wired through metal to its group's tie cell: LO for
data, select, clock and scan enable, HI for the flop's RESET_B (its
inactive level), so that a later change frees an input by cutting metal.
Outputs are open. Spares, ties and tie nets carry the prefix
``spare_`` (``spare_<group>_<kind>_<n>``, ``spare_<group>_tie``,
``spare_<group>_lo`` and ``_hi``), and every stage that reads a
database with spares sets dont_touch on them by that prefix
(``eco/spares/keep.tcl``), since the attribute is not kept in the saved
database or the DEF. The spare flop's clock is tied low; it is on no
clock tree and no scan chain, and the project's scan check counts spare
flops apart by the prefix, while any other scan flop outside a chain
still fails it. A later change that uses a spare flop hangs it on a leaf
of its region's tree and stitches it into a chain, in metal.

17.4 Placement and capacity
---------------------------

The groups' places are found by query from the placed cells of the
start database (``eco/spares/spares.tcl``):

* keep-outs: each SRAM's box grown by its 10 um halo, stretched to the
  die edge behind it and across the channel to its western neighbour in
  the row; the empty east end lies east of the northern row's keep-out
  (2,145.7 um). No spare lies in either.
* grid: points 100 um apart, rows 100 um apart from half a pitch above
  the band's lower edge, every other row shifted 50 um. Each logic cell
  outside the keep-outs counts for its nearest point, and a point with
  at least 20 gets a group. Its region is that of the most flops among
  those cells, else of the nearest flop.
* port groups: the output registers of each edge are the flops whose Q
  reaches an output port of the edge through buffers, inverters and
  delay cells (22 on the west edge with ``frq_valid``'s, 12 on the east,
  33 on the south); sorted along the edge, they are cut into runs of at
  most eight, and each run's mean place gets a port group.
* cover: every logic cell outside the keep-outs and the east end must
  have a spare of each combinational kind within 100 um. Where it has
  not, an edge group goes to the mean place of the uncovered cells
  within half a pitch of each other. The spare flop is left out of the
  cover, since it needs a free run of 11.5 um, which dense logic may not
  have near its point; its distance is reported.
* free sites: fill and decap make way. Each group's cells go, largest
  first, into the free sites nearest to its point, in the row's
  orientation; tie cells keep a site free on each side, filled with
  fill_1 as in the flow (npc.2). No spare goes under the met1 wiring
  (or a via to met1) of a net on the worst path through any port, on
  one of the 50 worst setup or hold paths of any path group, of a
  clock net, or of a net whose slew at the slow corner is over the limit
  divided by 1.8 (0.417 ns): the router would move such a net to reach
  the spare's pins, and the hand-off models, the worst paths or, with a
  detour, the slew would move with it. A pin over its slew limit after
  the spares stops the stage, since no start cell may be resized.
  Every start cell is locked and kept from sizing, every start net from
  buffering; the legalizer then runs over the block as a check.

Capacity, as the spare check counts it: for each edge, a distinct
a22o_1 within 100 um of every output register (a matching), and an
inv_4 and a buf_4 within 100 um of the registers' mean place; hold
groups only in G1 to G4; utilization with the spares within 46% +-1.

17.5 Hand-off tolerance
-----------------------

The port models of the layout with spares are compared with those of its
start, every arc of every port at each corner, within 10 ps. The spares
touch no port path: no cell of one is moved or sized, and the tie nets
are new nets among the existing wiring, so a port arc can change only by
the coupling and detours of nets that the router moved. A base-layer
change that moved 7 nets besides its own moved the models of the ports
that it did not touch by at most 1.0 ps (run r28), and 10 ps is ten
times that. The tolerance was written in the plan before the first
comparison was run.

17.6 Kept and judged
--------------------

``signoff/fleurance_msd_spares.toml`` (``fleurance_msd_spares``)
includes the locked limits ``fleurance_msd_spares.limits.toml`` and the
shared part, with the modes func, shift and capture, design.json, the
flow's synthesized netlist as ``files.synth``, and a ``[frozen]`` table
whose start is the capture stage's final DEF of the same build, keeping
ports, pins, pin order, outline, clock tree and placement. The
clock-tree item counts every cell with a clock pin, so the spare flops
are named under ``except`` with their reason, and nothing else is. The
targets are the limits' in every mode and corner and SIGNOFF PASS with a
record: a first run with ``--record`` writes the figures, and a second
compares them.
