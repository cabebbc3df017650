=====================================================
r22: the derivative's flow timing against sign-off's
=====================================================

On the second pass (run r19, commit becc04f) the flow's own extraction
read 0.65 to 0.68 ns of clock slew at the paired trunk's restoring
inverters and +0.135 ns of hold at ff, where the sign-off command read
0.87 to 0.90 ns and +0.001 ns. The same routed database (a copy of
r19's ``build/x8/eco``) was timed in the flow's own session with three
sets of parasitics (``make LEVEL=x8 correlate``, commit ecdd264's
target, 4 threads):

- db: the flow's extraction as it stood, with the layer values that the
  database held;
- rc: the same after ``flow/x8/rc.tcl`` set the kit's cut resistance on
  the database's cut layers (commit 877ee1e);
- spef: the sign-off command's own SPEF files of run r19.

1. Cause
========

The technology LEF gives no cut resistance. Release 1.x's layer values
wrote 0.38 ohm for via3 and 0.006 ohm for via4 into the database, where
the kit and the sign-off command take 3.41 and 0.38 ohm. The double-width
trunk changed track through 232 single via3 cuts on its way east, so the
flow read the trunk net ``clock_pair_wire`` at a third of its resistance.
The double width itself was read differently too: the flow halved the
wire's resistance, while sign-off's extraction gave it the least width's.

The trunk net in the three SPEF files is compared in the following table.

==================== ========== ========== ===========================
parasitics           R (ohm)    C (pF)     slew at clock_pair_restore_3
==================== ========== ========== ===========================
db                   488        0.567      0.675 ns
rc                   1,192      0.567      0.910 ns
sign-off (r19)       1,530      0.484      0.899 ns
==================== ========== ========== ===========================

2. Before and after on run r19's database
==========================================

The worst slack of each scene (ns) is given in the following table.
Capture gives the figures of shift in every column.

============== ============== ============== =============== ==============
scene          db             rc             sign-off's SPEF sign-off (r19)
============== ============== ============== =============== ==============
func ss setup  -0.188         -0.281         -0.110          -0.112
func ss hold   +0.536         +0.536         +0.518          +0.520
shift ss setup +8.241         +8.212         +8.390          +8.183
shift ss hold  +0.609         +0.500         +0.474          +0.521
func ff setup  +2.453         +2.315         +2.319          +2.434
func ff hold   +0.135         +0.009         +0.002          +0.001
shift ff setup +16.000        +16.102        +16.147         +16.018
shift ff hold  +0.135         +0.009         +0.002          +0.001
============== ============== ============== =============== ==============

The ten worst clock slews at ss (ns) follow in the next table. Slews of
the sign-off command come from its SPEF in the flow's session, which
gives the sign-off command's own 0.899 and 0.868 ns at the two inverters.

============================ ====== ====== ===============
pin                          db     rc     sign-off's SPEF
============================ ====== ====== ===============
clock_pair_restore_3/A       0.675  0.910  0.899
clock_pair_restore_2/A       0.670  0.887  0.868
clock_gate4_leaf_8426850/A   0.569  0.581  0.603
clock_gate4_leaf_8326849/A   0.569  0.581  0.603
clock_gate4_leaf_8026846/A   0.569  0.581  0.603
clock_gate4_leaf_8226848/A   0.547  0.553  0.577
clock_gate4_leaf_8126847/A   0.547  0.553  0.577
clock_gate4_leaf_7926845/A   0.547  0.553  0.577
rebuffer21/A                 0.480  0.480  0.473
load_slew24630/A             0.472  0.477  0.492
============================ ====== ====== ===============

With the kit's cut resistance the flow's hold at ff and the trunk's
slew agree with sign-off within 0.01 ns. Setup at ss still read 0.17 ns
worse than sign-off on this database, because the double-width trunk,
which launches the output-overflow flags from G3, is extracted
differently by the two (0.34 kohm and 0.08 pF apart).

3. Fix
======

``flow/x8/rc.tcl`` sets the kit's cut resistance both for the estimates
and on the database's cut layers, so that every later stage and the
hand-off extract with it. The trunks are routed at the layers' own width
and spacing (run r23). The figures of the flow after its ECO stage and
of the sign-off command are compared on run r23's third pass (the
sign-off command's ``--only slack,electrical,clocks``) and on the final
layout of run r24 (its closing run) in the following table (ns).

============== ============ ============ ============ ============
scene          pass 3 flow  pass 3 sign  final flow   final sign
============== ============ ============ ============ ============
func ss setup  +0.450       +0.490       +0.186       +0.364
func ss hold   +0.497       +0.470       +0.499       +0.473
shift ss setup +9.730       +10.123      +10.090      +9.865
shift ss hold  +0.640       +0.628       +0.661       +0.601
func ff setup  +2.581       +2.500       +2.475       +2.528
func ff hold   +0.144       +0.131       +0.146       +0.129
shift ff hold  +0.144       +0.131       +0.146       +0.129
============== ============ ============ ============ ============

Hold at ff differs by 0.017 ns on the final layout, inside the ECO
stage's hold margin of 0.02 ns, and the flow reads setup at ss below
sign-off. The final columns are the flow's report after its ECO stage
(``make LEVEL=x8 correlate CORRELATE_PARASITICS=db``, 2 threads, on the
rebuilt final database of run r24) and the sign-off command's closing
run r24, whose hold figures are the least of hold, removal and output
hold. The ten worst clock slews at ss on the final layout are given
in the following table (ns): the flow's own extraction, and sign-off's
SPEF in the flow's session.

============================ ====== ===============
pin                          flow   sign-off's SPEF
============================ ====== ===============
clock_pair_restore_3/A       0.609  0.630
clock_gate4_leaf_7126545/A   0.604  0.632
clock_gate4_leaf_7026544/A   0.604  0.632
clock_gate4_leaf_7226546/A   0.604  0.632
clock_pair_restore_2/A       0.600  0.621
clock_gate4_leaf_7426548/A   0.587  0.613
clock_gate4_leaf_7326547/A   0.587  0.613
clock_gate4_leaf_6826542/A   0.587  0.613
clock_gate4_leaf_6426538/A   0.562  0.588
clock_gate4_leaf_6526539/A   0.562  0.588
============================ ====== ===============

The flow reads these slews 0.021 to 0.028 ns below sign-off's SPEF.
With that SPEF (``CORRELATE_PARASITICS=spef``) the flow's session read
+0.359 ns of setup at ss and +0.129 ns of hold at ff, where the sign-off
command read +0.364 and +0.129 ns.

4. Not checked
==============

The flow loads both corners in one session and sign-off one at a time.
Generated clocks, where the two can differ, were not compared apart. The
sign-off command's SPEF timed in the flow's session read +0.627 ns of
setup at ss on the third pass where the command itself read +0.490 ns;
that difference was not traced. On the final layout the two read within
0.005 ns of each other.
