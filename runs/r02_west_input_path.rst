================================
r02: west input register path
================================

The first placement (LANES = 8, commit 4f8af49) met setup everywhere
but on one path, from the sample pins into the west input register.

.. code-block:: text

   Startpoint: smp_channel[1] (input port clocked by clk_core)
   Endpoint: u_west_if.in_valid$_DFF_PP0_
                            3.448    3.448   clock network delay (ideal)
                            7.222   10.670 ^ input external delay
     1    0.005    0.166    1.345   12.499 v _070160_/X (sky130_fd_sc_hd__mux4_2)
                            1.800   12.911   clock network delay (ideal)
                                    -1.241   slack (VIOLATED)

The port budget counts from the mean clk_core arrival (3.45 ns), while
the west registers sit in the ungated interface region (1.8 ns). The
input therefore arrives 1.65 ns late against its own register, and the
enable decode (a 4-way mux on the channel number) did not fit in what
was left.

The fix was made in the RTL (commit b079929): the west input register
takes the pins as they are, and the channel enable is applied after it.
Built with LANES = 8, the path then passed by +0.48 ns, and the block's worst setup slack was
+0.293 ns. The results are shown in the following table.

=============== ========= ========= ======== ===========
RTL             WNS (ns)  TNS (ns)  hold WNS hold fails
=============== ========= ========= ======== ===========
enable decoded  -1.241    -1.241    -1.389   527
enable after    +0.293    0.000     -1.268   510
=============== ========= ========= ======== ===========

The hold misses are the planned 1.7 ns between the interface region and
the gated regions, seen with ideal clocks. They are left to the clock
tree and hold repair.
