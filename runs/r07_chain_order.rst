=====================================
r07: scan chain order and crossings
=====================================

The whole sign-off run r06 found two crossings without an entry in
functional mode. Chains 5 and 7 end on a clk_cfg and a clk_fs flop behind
their lockup latches, so ``scan_out[5]`` and ``scan_out[7]`` are driven
from those roots while the functional constraints time every scan output
on clk_core.

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry:
        u_control.u_cfg_port.cfg_rdata[4] (clk_cfg) to scan_out[5] (clk_core),
        u_output.u_fifo.g_sync[0].u_write_sync.data_out (clk_fs) to scan_out[7] (clk_core)

A trial in a separate build folder (from commit 2287171 with a changed
stitching script, not committed) put the smaller root's flops at the
start of those two chains, behind the scan input, and passed into clk_core
through the lockup latch. The crossings check then passed all 10 items,
but the scan inputs now reach the first clk_cfg and clk_fs flops
directly, and four timing items missed, as shown in the following table.

============================ ========= =========================================
item                         slack     path
============================ ========= =========================================
setup, func, ss              -0.519 ns scan_in[7] to u_fs_reset.second_stage/SCD
hold, shift, ss / tt / ff    -0.415 /  scan_in[5] to u_cfg_port.port_wdata[20]/SCD
                             -0.541 /
                             -0.435 ns
============================ ========= =========================================

The trial was not taken into the flow. The change needs the repair after
the tree to see the scan inputs' paths into the first flops of both roots
in both modes (a buffer on the long input net for setup and delay for
hold, since the clk_cfg and clk_fs trees are delayed in shift to meet
clk_core). Until then the two crossings stay open.
