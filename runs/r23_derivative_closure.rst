=====================================================
r23: the derivative's trunk, status path and area
=====================================================

After the correlation of run r22 the flow reads clock slew, hold and the
trunk's delay as sign-off does, and the second pass's misses had to be
fixed at their causes: 0.91 ns of slew on the paired trunk, -0.28 ns of
setup on the output-overflow flags, and insertion that the old
extraction had understated. The RTL fix of run r20 (commit 488f91f)
changed the netlist, so every pass here starts from a new synthesis and
placement. Each pass ran ``make LEVEL=x8 THREADS=8 gds report`` from the
tree stage (about 16 minutes to the ECO stage), and the own checks ran
on its final database. Passes 3 to 6 were run from the working tree
ahead of commit 877ee1e, with the settings named below. Pass 7 is commit
c39368c.

1. Causes and measures
======================

Trunk. The double-width rule of the trunks made the router change track
through single via3 cuts about every 14 um (run r22). At the layers' own
width the paired trunk's first stretch carried 4 to 41 via3 cuts, and
the wire read 0.28 to 0.45 ohm/um and about 0.19 fF/um of routed length
at ss. A clkbuf_16 repeater halfway along shortened the wire but put
its own delay in front of G2 and G3, and the trunk without any repeater
met the slew limit with 0.1 ns to spare, so the trunk has none.

Status path. The output-overflow flags of the status word go from the
soft ring's pointers in G3 through about 4.5 ns of pointer comparison
and 3 ns of wire to the register bank, which the interface region
clocks about 2 ns before G3 launches them. A clkbuf_2 on each leaf of
those eight flops clocks them later, inside the interface region's
targets (its insertion reads 1.669 ns against 1.8 ns in pass 7), and
with the repeater-free trunk G3 launches earlier. The flags and their
timing at the register port are unchanged.

Repair at global route. After the new synthesis the few-cell setup
repair of release 1.x stopped after two small steps at -1.744 ns, with
2,975 endpoints failing, where earlier passes had gone on (it judged the
2.6 ns miss out of reach). ``flow/x8/groute.tcl`` uses the full repair.
That repair filled 47.13% of the fixed outline, against 46% +-1, because
the global routes read setup 0.75 to 0.94 ns worse than the routed block
(runs r18 and r23). An area recovery after the repair
(``repair_timing -recover_power 100``) changed no cell (pass 6, stopped
at global route). The repair now stops 0.6 ns short of the flow's margin
in its own estimate.

2. Passes
=========

The passes are compared in the following table (ns at ss unless marked,
the flow's report after the ECO stage and the own clock report, both on
extracted parasitics with the kit's cut resistance).

========================= ========== ========== ========== ==========
figure                    pass 3     pass 4     pass 5     pass 7
========================= ========== ========== ========== ==========
trunk repeater            halfway    beside G2  none       none
global-route repair       full       full       full       0.6 short
setup func ss             +0.450     +0.303     +0.308     +0.185
hold func ff              +0.144     +0.146     +0.146     +0.146
IF insertion / skew       1.644/0.37 1.648/0.38 1.666/0.40 1.669/0.40
G1 insertion              2.771      2.759      2.766      2.762
G2 insertion              3.514 FAIL 3.248      3.333      3.315
G3 insertion              3.454      3.614 FAIL 3.261      3.232
G4 insertion              3.104      3.107      3.115      3.114
skew G1 to G4             0.25-0.41  0.25-0.42  0.26-0.42  0.24-0.42
worst clock slew          0.583      n/m        0.654      n/m
utilization               n/m        n/m        47.13 FAIL 46.89
========================= ========== ========== ========== ==========

On run r19's layout with the kit's cut resistance the trunk's slew was
0.910 ns at clock_pair_restore_3 and 0.887 ns at clock_pair_restore_2,
with G2 at 3.368 ns and G3 at 3.312 ns read without it (run r19). Pass
5's trunk was routed over 2,545 um (1,863 um of met3, 679 um of met4, 41
via3 cuts), 783 ohm and 0.493 pF, and its far inverter saw 0.654 ns.

The sign-off command checked pass 3 alone (``signoff run
signoff/fleurance_msd_x8.toml --only slack,electrical,clocks --out
build/signoff/x8_pass3_timing -j 8``, 21 minutes): slack, electrical
and clocks passed, with setup +0.490 ns at ss and hold +0.131 ns at ff,
and both checks failed only on their pending rows, which then went.

3. Pass 7
=========

Pass 7 is the layout that the closing runs start from (run r24). Its
ECO stage found 7 endpoints or pins under the margins and changed 86
cells, rerouting 156 nets with no router violation and no antenna break,
and left two pins over the slew limit, which run r24 takes up. The own
checks pass on it: the clock report (96.6% of flops gated, enables at
both corners), the scan shift through 8 chains of 10,809 flops, the
four-state reset, the placement check and utilization (46.89%).

4. Not checked
==============

Passes 3 to 6 were not committed. Pass 6's recovery was judged at global
route only. The status flags' own slack was not printed on any pass. From
pass 3 on they are outside the ten worst paths of the flow's report, and
the sign-off command's setup check passed in every scene on pass 3 and in
run r24.
