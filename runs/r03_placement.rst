=========================
r03: placement, 4 lanes
=========================

Commit 98e126a was taken through synthesis, floorplan, grid, scan swap
and timing-driven placement with LANES = 4 (8 threads, seed 1).

============================ ===================================
item                         value
============================ ===================================
cells after synthesis        55,060 (7,876 registers)
cell area, scan flops in     585,446 um2
core                         2,572.78 x 1,716.32 um
die                          2,593.02 x 1,738.08 um
placed cells (no taps)       64,332, and 39,120 taps
utilization                  45.99% (cells, taps, macros over core)
setup WNS / TNS              +0.101 ns / 0.000 ns
hold WNS / TNS               -1.279 ns / -171.2 ns, 515 endpoints
slew / cap limits            578 / 12 pins over
============================ ===================================

The worst setup paths at ss are listed below.

.. code-block:: text

   0.101  u_frontend.u_interpolator.interp_valid$_DFF_PP0_/Q -> u_gate_control.gate_enable[3]$_DFF_PP1_/D
   0.285  u_frontend.u_interpolator.last_item[7]$_DFF_PP0_/Q -> u_frontend.u_interpolator.interp_i[1]$_DFF_PP0_/D
   0.451  u_history3.rd_data[1]$_DFFE_PP0P_/Q                -> u_lanes.g_lane[3].u_lane.middle_im[15]$_DFFE_PP_/D

The placement check passed all its 18 items, and the early sign-off run
passed lock, sdc (23 items), constrained (19), exceptions (3) and
placement (2). The place stage's own checks found every endpoint
constrained, the 7 macros legal and no open supply pin.

The 515 hold misses are the planned skew between the interface region
and the gated regions with ideal clocks. The slew misses lie mainly on
the west input register's sample bus, which drives both ring SRAMs across
the band, and on SRAM read pins. Both are left to the repair after the
clock tree. Not yet run: clock tree, routing, parasitic extraction.
