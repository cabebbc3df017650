=======================
r13: the ECO stage
=======================

``make eco`` runs ``flow/eco.tcl`` on the routed database with the report
stage's extracted parasitics, in both modes with the case analysis that
sign-off uses. It counts the endpoints under its margins (setup 0, hold
+0.02 ns) in every scene, and the pins over their slew or capacitance
limit. With none, it writes the routed database unchanged. Otherwise it
locks every standing cell, takes out the fill and decap (except the fill
that keeps each tie cell apart from its neighbours), repairs slew,
setup on the failing paths alone, and hold, places the new and resized
cells, removes the wires of every net with a pin that was added, moved
or resized, routes those nets again, fills, and extracts the final
parasitics for the own checks. The GDS, the pictures, the own checks and
the hand-off views read its database.

1. Runs
=======

The stage was run on three layouts in build folders of their own, as
shown in the following table. The first build ran on an earlier state of
commit 2bf1eeb's scripts, before the trunk reach and the protection of
the port buffers were added to it, and the second on commit 9817521's
scripts with the setup repair at global route taken out.

============================ ======== ======== ================ ============ ============= =========
layout                       misses   changed  nets routed      setup ss     hold ff       router
                             found    cells    again            after (ns)   after (ns)    markers
============================ ======== ======== ================ ============ ============= =========
2bf1eeb, first build          6 slew  139      250              +0.178       +0.133        0
global route without setup   36       131      234              -0.841       +0.141        0
repair (run r11)
9817521, layout of record    0        0        0                +0.504 (r12) +0.100 (r12)  0
============================ ======== ======== ================ ============ ============= =========

On the first build the slew repair, with its 10% margin, found 16 pins
and added 15 buffers and resized two cells. The hold repair found no
miss but padded the endpoints that met hold by less than its own reserve
for coupling, with 124 buffers, which cost 0.1% of the cell area. Its
first try stopped in detailed placement (DPL-0036), because the fill and
decap left no room; the stage now takes them out before the repair.

On the build without setup repair at global route, the stage left all
35 setup misses, up to 0.841 ns on a comparator path from
``u_output.write_pointer[40]``, because sizing on that path gained less
than it cost, also with the trade of area for slack raised to 30 in a
copy of the script. That is why the repair at global route is kept (run
r11).

On the layout of record the stage found nothing to do, and the release
run (run r12) passed every check on its database.
