==============================
r04: testbench and mutants
==============================

The sign-off command's function checks were run on the RTL at LANES = 4.
The first mutant run (commit ca66f2b) caught 24 of 30 mutants over all
modules against a bar of 26, and 19 of 20 in control logic.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 490 s
         fail all: 80 % (at least 85), 24 of 30 caught
   note: survivor 8 (all): rtl/msd_tracking.sv:79: u_tracking.track_frq_word is never reset
   note: survivor 28 (all): rtl/msd_frontend.sv:271: u_frontend.sample_write stuck at 1 in
         'sample_write & sample_index[0]', in the logic of u_frontend.u_ring1.wr_en

Two survivors showed real gaps in the testbench. The frequency word and
the soft decision were not checked between transfers, so the interface
now states what they hold, and the testbench checks them in every cycle.
The ring-overflow run compared outputs only until the ring was nearly
full. It now follows each ring cycle by cycle, predicts every dropped
sample exactly, and compares every word to the end of the session. A
second channel shares the interpolator while the first one's ring is
full, which exposes a write of a dropped sample over a needed word. The
results are shown in the following table.

=============== ============= ============== ================ ==================
testbench       all modules   control logic  lines covered    branches covered
=============== ============= ============== ================ ==================
first           24 of 30      19 of 20       97.2%            94.7%
improved        26 of 30      19 of 20       99.0%            97.4%
=============== ============= ============== ================ ==================

The four survivors change no port behaviour that the interface defines.
Two hold a clock-gate enable on or leave it unreset, which costs only
power. Two move a reset synchronizer's release by one or two cycles while
the FIFO is still empty.

Two assertions were added to the RTL for the ring and history-bank read
ports (R1, R3). Each was seen to fail once: with the slot spacing cut by
one cycle and with the fetch bound raised by one sample, every run of the
testbench stopped on the assertion.

.. code-block:: text

   fail run/test=workload,seed=1: %Error: msd_slot_sequencer.sv:148: Assertion failed in
        fleurance_msd_tb.dut.u_lanes.u_sequencer.g_slot_spacing[7]: 'assert' failed.
   fail run/test=sparse,seed=1: %Error: msd_frontend.sv:311: Assertion failed in
        fleurance_msd_tb.dut.u_frontend: 'assert' failed.
