=============================
Fleurance-MSD interface
=============================

1. Ports
========

The ports are listed by edge in the following table. Widths are in bits.
Every port is timed against its clock as the budget column gives, as a
share of the clock period counted from the mean clock arrival at the
block's registers. Every port is modelled with a sky130_fd_sc_hd__buf_4
driver and a 10 fF load.

====== ================================================ ===== ============== ========= ===========================
edge   port                                             dir   width          clock     budget
====== ================================================ ===== ============== ========= ===========================
west   ``clk_core``, ``rst_core_n``                     in    1 each         none      clock pin mid-band
west   ``smp_valid``, ``smp_channel``, ``smp_i``,       in    1, 3, 12, 12   clk_core  65% input (7.222 ns)
       ``smp_q``
west   ``frq_valid``, ``frq_channel``, ``frq_word``     out   1, 3, 18       clk_core  65% output (7.222 ns)
east   ``clk_fs``, ``rst_fs_n``                         in    1 each         none
east   ``fs_valid``, ``fs_channel``, ``fs_soft``        out   1, 3, 8        clk_fs    45% output (9.0 ns)
east   ``fs_ready``                                     in    1              clk_fs    45% input (9.0 ns)
south  ``clk_cfg``, ``rst_cfg_n``                       in    1 each         none
south  ``cfg_req``, ``cfg_write``, ``cfg_addr``,        in    1, 1, 8, 32    clk_cfg   50% input (20.0 ns)
       ``cfg_wdata``
south  ``cfg_ack``, ``cfg_rdata``                       out   1, 32          clk_cfg   50% output (20.0 ns)
south  ``scan_clk``, ``scan_mode``, ``scan_en``,        in    1, 1, 1, 8     scan_clk  50% in shift (20.0 ns)
       ``scan_in``
south  ``scan_out``                                     out   8              scan_clk  50% in shift (20.0 ns)
====== ================================================ ===== ============== ========= ===========================

``scan_mode`` and ``scan_en`` are held at 0 in functional use. The resets
are active low. The clk_core pin sits at the middle of the logic band
between the SRAM rows (y = 878.22 um), about 22 um below the die's middle.
In functional mode ``scan_in`` and ``scan_out`` are timed on clk_core at
50% of its period (5.556 ns), since the chains run through the functional
flops.

2. Sample input
===============

A sample is transferred in every clk_core cycle in which ``smp_valid`` is
1. There is no ready signal, so the block takes one sample in every cycle
(full load). ``smp_i`` and ``smp_q`` are two's complement. Samples of one
channel are taken in the order in which they arrive. A sample is dropped
when its channel is disabled, when clk_core's logic is in reset, and when
its channel's ring is full (section 7).

The accepted rates depend on ``LANES``, as shown in the following table. A
channel's symbol period must be 4.000 samples or more in the clk_core
timebase. At the reset value of LOOP_GAIN the timing loop follows periods
from 4.000 to 4.012 samples. At longer periods it slips symbols, and at
4.020 samples 2 to 4% of the decisions are wrong.

At the reset value of LOOP_GAIN, a period of 4.000 samples and 5 LSB rms
of noise, the timing loop pulls in from any start phase within 1,000
symbols at an envelope of 1,400 to 2,047 on ``smp_i`` and ``smp_q``.
Below 1,400 it keeps lock once it has it, but from a phase near half a
symbol it can take thousands of symbols to pull in (up to 5,500 at 900,
8,200 at 700 and 19,900 at 500). At 725 to 775 it can go on
slipping a symbol every 600 to 2,500 symbols, which sets the channel's
history-overflow flag.

The frequency loop uses no decisions, so a run of equal symbols is a
steady tone to it, and the word moves towards that tone for as long as
the run lasts. Decisions after the run can be wrong until the word has
come back. Whether they are depends also on how far the word has already
wandered with the data, so a run length gives a rate of wrong decisions
and not a bound. The following table gives the share of runs followed by
at least one wrong decision before the next run, with a run of the
stated length after every 150 to 500 random symbols, every word applied
to the NCO (section 3), an envelope of 2,000, 40 LSB rms of noise and the
right start phase. Each share comes from 4,500 to 32,000 runs at each
``LANES`` value, and the two agree within 0.3 points. No run slipped the
symbol count.

============ ==================== ====================
run length   KF = 6 (reset value) KF = 8 (0x0000_0828)
============ ==================== ====================
no run       0.01%                none of 9,137
4            none of 31,646       none of 9,051
8            0.02%                none of 8,943
12           0.01 to 0.02%        none of 8,795
16           0.09%                none of 8,721
20           0.19%                none of 8,621
24           0.6%                 none of 8,506
28           1.5%                 none of 8,399
32           3.4%                 none of 8,349
48           20%                  none of 7,990
56           32%                  0.15%
64           42%                  0.4%
96           68%                  7%
128          93%                  18 to 19%
160 to 320   every run            33 to 74%
============ ==================== ====================

Where these shares are too high for the link, the data must be
randomized, or KF raised, which slows the frequency loop's pull-in.

====== =============================== ===============================
LANES  sustained symbol rate, all      samples per cycle, all channels
       channels together
====== =============================== ===============================
8      22.5 Msym/s                     1
4      11.25 Msym/s                    1/2
====== =============================== ===============================

With 4 lanes and several channels, the accepted arrival order is one in
which each channel's samples are spread evenly, each within one cycle of
its own share of every second cycle (for example, channels in turn in
every second cycle). Above these rates, or in another order, the history
banks can fill, and symbols are then dropped by the rule of section 7.

3. Frequency word output
========================

For every symbol of a channel, including symbols that drain after a
disable, the block drives ``frq_valid`` high
for one clk_core cycle with ``frq_channel`` and ``frq_word``, the channel's
new frequency correction (two's complement, 2^-18 cycles per sample), which
the channelizer adds to its NCO frequency. Between words ``frq_channel``
and ``frq_word`` hold the last word's values, which are 0 after
``rst_core_n``. The word leaves at most 18
cycles after the symbol's last sample arrived at ``smp_*`` (the last input
sample that the symbol's interpolation uses). There is no back pressure.

4. Soft-decision output
=======================

A soft decision is transferred on a rising edge of clk_fs at which
``fs_valid`` and ``fs_ready`` are both 1. Once ``fs_valid`` is 1 it stays 1
until the transfer, except that ``rst_fs_n`` clears it at once and
``rst_core_n`` within 3 clk_fs cycles. While ``fs_valid`` is 1 and
``fs_ready`` is 0, ``fs_channel`` and ``fs_soft`` hold. While ``fs_valid``
is 0 they hold the last decision presented. ``rst_fs_n`` clears them at
once, as it clears ``fs_valid``. ``fs_soft`` is two's complement. A value
of 0 or more decides the symbol +1 and a negative value decides -1.
Decisions of one channel leave in symbol order. Channels are interleaved
in round-robin order among those with decisions waiting. The first
decision of a channel after its enable is that of its first symbol; the
last two symbols before a disable are not decided.

5. Register port
================

5.1 Handshake
-------------

The register port is a four-phase handshake on clk_cfg. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable. The
block raises ``cfg_ack`` when the access is done, with ``cfg_rdata`` valid
on a read. The host then drops ``cfg_req``, and the block drops
``cfg_ack``. The host keeps the request fields stable until ``cfg_ack``
rises and starts no new request until ``cfg_ack`` has fallen. A write
takes effect in clk_core before ``cfg_ack`` rises. ``cfg_rdata`` is 0
outside a read's acknowledge.

5.2 Register map
----------------

Addresses are word addresses. The registers are listed in the following
table. Registers have no read side effects.

======== ================ ====== ============ =========================================
address  name             access reset        fields
======== ================ ====== ============ =========================================
0x00     CAPABILITY       RO     0x0000_018L  [3:0] lanes (L = 4 or 8), [7:4] channels (8),
                                              [15:8] revision (1)
0x01     CHANNEL_ENABLE   RW     0x0000_00FF  [7:0] channel enable, one bit per channel
0x02     STATUS           W1C    0x0000_0000  [7:0] ring overflow, [15:8] history
                                              overflow, [23:16] output overflow,
                                              [24] illegal access; one bit per channel
0x03     LOOP_GAIN        RW     0x0000_0826  [3:0] KF, [7:4] KP, [11:8] KI (shifts)
0x10-1F  COEF0 to COEF15  RW     table below  [15:0] real, [31:16] imaginary part of
                                              w[j][n], index 4j + n
0x20-27  FREQ_WORD0 to 7  RO     0            [17:0] the channel's frequency word,
                                              sign-extended to 32 bits, 0 after
                                              rst_core_n and after the enable that
                                              clears the channel, until the
                                              channel's next word (``frq_word``
                                              keeps the old one)
======== ================ ====== ============ =========================================

Fields not listed read as 0 and ignore writes. The coefficient reset
values are the reference waveforms of the transmitter model of section 9,
``round(30000*exp(j*phi))``, in the following table.

===== ============ ============ ============ ============
j     n = 0        n = 1        n = 2        n = 3
===== ============ ============ ============ ============
0     0x0000_7530  0xC2C5_63EB  0x9796_3534  0x8B2C_F6CE
1     0x0000_7530  0x1BEA_71D0  0x560E_4F8C  0x7527_02E0
2     0x0000_7530  0xE416_71D0  0xA9F2_4F8C  0x8AD9_02E0
3     0x0000_7530  0x3D3B_63EB  0x686A_3534  0x74D4_F6CE
===== ============ ============ ============ ============

5.3 Access rules
----------------

A read of an address that is not in the map returns 0. A write to such an
address, to a read-only register, or to a coefficient register while any
channel is enabled, is ignored and sets the illegal-access flag. Every
access is acknowledged.

Writing 1 to a STATUS bit clears it. When an event and a clearing write
meet in one cycle the event wins and the bit stays set.

Writing CHANNEL_ENABLE with a bit that was 0 now 1 clears that channel's
state and drops all of its work that is still inside the block, so the
channel starts clean: its first symbol is counted from the first sample
taken after the write. Soft decisions of the earlier session that have
already reached the output FIFO are delivered ahead of the new session's,
9 at most (8 in the FIFO and the one on ``fs_*``). Clearing a bit stops
the channel taking samples. Its work inside the block runs to the end and
its decisions are delivered.

6. Meeting requests
===================

Where two requests can meet on one register or resource, the outcome is
given in the following table.

======================================================= =======================================================
case                                                    outcome
======================================================= =======================================================
event and write-one-to-clear on one STATUS bit          the event wins, the bit stays set
sample of channel c and the write that enables c        a sample that reaches the west input register before
                                                        the clear is dropped; one after it is the new
                                                        session's first. The clear is done before cfg_ack
                                                        rises
write that disables c and a sample of c                 the same rule: the sample is taken only if it
                                                        reaches the west input register before the write
coefficient write and a symbol still draining after     which coefficients the draining symbol uses is free
a disable
LOOP_GAIN write and a symbol in tracking                each loop takes its new field at its own stage; a
                                                        symbol can use the new KF with the old KP and KI
                                                        (free)
read of FREQ_WORD and a new word of that channel        either the old or the new word is returned (free)
read of STATUS and an event                             either value is returned; the event is never lost
sample write and interpolator read of one channel       a sample is counted in the backlog from the cycle
                                                        after its write
decision write and FIFO transfer of one channel         a decision is readable from the cycle after its write
two register requests                                   cannot meet: the handshake is serial
======================================================= =======================================================

7. Overflow
===========

Each overflow drops data and sets a sticky flag per channel in STATUS. The
rules are given in the following table. No stored word that is still
needed is ever written over.

==================== ============================================= =========================================
store                full when                                     outcome
==================== ============================================= =========================================
sample ring (64)     the channel's backlog is 64 samples           the new sample is dropped, ring overflow
history (8 symbols)  eight symbols await the channel's windows     the new symbol is dropped whole, history
                                                                   overflow; tracking still uses it
soft ring (128)      128 decisions await the FIFO                  the new decision is dropped, output
                                                                   overflow
==================== ============================================= =========================================

8. Resets
=========

Each reset is held low for at least 4 cycles of every clock. The effects
of each reset asserted alone are given in the following table, with
latencies in cycles of the receiving clock.

============== ==================================== ==============================================================
reset          own domain                           other domains
============== ==================================== ==============================================================
``rst_core_n`` all processing state, registers and  ``fs_valid`` low within 3 clk_fs cycles and the FIFO emptied;
               pointers cleared, samples dropped    a register request is acknowledged as given below
``rst_fs_n``   FIFO read side cleared,              the FIFO's clk_core side emptied within 3 clk_core cycles, so
               ``fs_valid`` low                     up to 9 decisions (8 in the FIFO and the one on ``fs_*``) and up
                                                    to 2 in transit are lost; decisions still in the soft-decision
                                                    rings, and those made meanwhile, stay there
``rst_cfg_n``  handshake idle, ``cfg_ack`` low      the clk_core side of the handshake idle within 5 clk_core
                                                    cycles; a write not yet acknowledged is done whole or not
                                                    at all
============== ==================================== ==============================================================

``fs_valid``, ``cfg_ack`` and ``frq_valid`` change only on edges of their
own clocks, except that their own domain's reset clears them at once.
After ``rst_core_n`` the registers hold their reset values, so every
channel is enabled with the standard waveforms.

``rst_core_n`` is sampled on rising clk_core edges for assertion as well
as release, and the core reset acts at the second rising edge after the
fall. ``frq_valid`` falls at once with ``rst_core_n`` and stays low while
it is low, at power-up too, so no frequency word leaves after the fall;
a word on the port when ``rst_core_n`` falls may or may not be taken by
the receiver. ``frq_channel`` and ``frq_word`` keep their values from the
fall and are cleared at the third rising edge after it. If the fall
comes within the setup time of an edge at which a word loads, they can
keep part of that word, with ``frq_valid`` already low. At power-up they
hold no meaning before that third edge.
A register request that is up when ``rst_core_n`` falls is handled in one
of two ways:

- If the core acknowledged it before its reset acted, ``cfg_ack`` rises
  by the third rising clk_cfg edge after the fall. A read returns the
  value read before the reset. A write was done before the reset, which
  then sets the register back.
- Otherwise ``cfg_ack`` stays low until the core is out of reset, and
  the request is served on the reset values.

The first transfer accepted after each reset is given in the following
table. The release is sampled on rising edges of the domain's clock; the
logic leaves reset at the second rising edge after the reset port rises.

============== =====================================================================================
reset          first accepted transfer
============== =====================================================================================
``rst_core_n`` the sample at ``smp_*`` in the clk_core cycle that follows the second rising edge
               after the release, once the clk_fs side has emptied the FIFO (at most 6 clk_fs
               cycles after ``rst_core_n`` fell, so within a reset of the minimum width)
``rst_fs_n``   the soft decision presented in the clk_fs cycle that follows the second rising edge
               after the release
``rst_cfg_n``  a request raised in the clk_cfg cycle that follows the second rising edge after the
               release is acknowledged normally
============== =====================================================================================

The ``rst_core_n`` row also holds when ``rst_fs_n`` is low at the same
time, unless ``rst_fs_n`` is released more than 2 clk_fs cycles and less
than 5 clk_fs cycles plus one clk_core cycle before ``rst_core_n``. In
that window the clk_fs side leaves its reset while the core is still
held, takes the core as running until its synchronizer sees
``rst_core_n`` low, and then empties the FIFO again. The core waits for
that second flush, so its first sample comes up to 2 clk_fs cycles plus
one clk_core cycle later than the row gives, which is 4 clk_core cycles
with clk_core at 90 MHz and clk_fs at 50 MHz.

9. Transmitter model
====================

The default coefficients and the testbench's stimulus use the following
model of a PCM/FM transmitter with a premodulation filter. Within symbol
k, with ``tau`` from 0 to 1, the phase rises by

.. code-block:: text

   phi(tau) = 0.7*pi*(s[k]*tau + (s[k-1] - s[k])*g(tau))
   g(tau)   = tau*(1 - tau)^2 / 2

so the frequency starts midway between the two symbols' tones and ends on
the symbol's own, and the phase moves by exactly ``0.7*pi*s[k]`` over the
symbol. Waveform j samples the trajectory of its two symbols at
``tau = n/4``.

10. Full-rate derivative
========================

The full-rate derivative, ``fleurance_msd_x8``, has the ports, clocks,
resets and register map of sections 1 to 9. What is seen at them with its
eight lanes and two issue pipes is given in the following table.

======================================= =======================================================
item                                    with the derivative
======================================= =======================================================
CAPABILITY                              0x0000_0188 (8 lanes, 8 channels, revision 1)
accepted rate                           one sample in every cycle over all channels, with every
                                        channel's symbol period as section 2 gives and each
                                        channel's samples spread evenly, within one cycle of its
                                        share of the cycles (for example, channels in turn)
frequency-word latency                  at most 18 cycles from the symbol's last sample, at
                                        every accepted rate, at one channel and at eight
order of frequency words                a channel's words leave in symbol order; words of two
                                        channels whose symbols end in one cycle leave one per
                                        cycle, and which goes first is fixed by the block's
                                        internal pipe order (free for the channelizer)
ring overflow                           as section 7; at an accepted rate no ring fills
history overflow                        as section 7; at an accepted rate no symbol is dropped
soft decisions, registers, resets       as sections 4 to 8
======================================= =======================================================

A period below 4.000 samples at full load is above the accepted rate. At
eight channels the histories then fill and drop symbols, and one channel
alone fills its ring and drops samples. Samples of one channel in a block
of 24 or more, while other channels have symbols in flight, can also fill
that channel's history. Every such drop is flagged in STATUS as section
7 gives.
