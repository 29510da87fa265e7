==========================================
Top clock routed on M6, experiment 1
==========================================

1 Cause
=======

The plan puts the top's trunk and H-tree on M6 and M7. The flow routes
clock nets from M4 upwards and estimates them on M5 before routing, and
the routed top of run top-route-2 reached its tile clock pins at up to
372.1 ps at SS, against 360 ps. M6 has 0.0119 ohm/um against 0.0193 on
M5 in the platform's RC table.

2 Run
=====

The placed database of the rebuilt top (run top-eco-2, commit 9ea7c2a)
was taken through the clock tree, global and detailed routing in a folder
of its own, with 3 threads, by the committed stage scripts with two
changes: the clock tree's wire estimate on M6 (``set_wire_rc -clock
-layer M6`` in the tree script and in the report script) and
``MIN_CLK_ROUTING_LAYER = M6``. Everything else, the buffer list and the
tree's options included, was as committed.

At global route the flow's own check read +0.9 ps of setup and +14.9 ps
of hold, where the committed flow reads -9.7 ps and +10.9 ps. Detailed
routing ended with no violations. The wire on M7 stayed at 2,045 um, so
the clock went to M6 and hardly to M7.

3 Result
========

The routed database was extracted and reported at each corner in a
session of its own, as the final stage does, before any ECO. The first
column is that of run top-route-2, which the rebuilt top repeats:

.. table:: Routed top before ECO, clock from M4 and from M6, extracted

   ============================  ==================  ==================
   Figure                        Clock from M4       Clock from M6
   ============================  ==================  ==================
   Setup, SS                     -2.6 ps             +0.3 ps
   Hold, SS                      -16.2 ps            -19.5 ps
   Hold, FF                      -13.9 ps            -19.2 ps
   Tile clock pins, SS           318.3 to 372.1 ps   299.5 to 361.3 ps
   Registers, mean, SS           489.3 ps            486.2 ps
   Registers, spread, SS         93.1 ps             87.7 ps
   Port registers, off mean, SS  24.6 ps             14.6 ps
   Port registers, off mean, FF  20.3 ps             12.5 ps
   ============================  ==================  ==================

The clock on M6 brings the tile clock pins 11 to 19 ps earlier, and the
port registers nearly twice as close to their mean. The latest tile clock
pin is still 1.3 ps over the plan's 360 ps, and hold at both corners is
3 to 5 ps worse, which the ECO stage repairs. The change is not in the
committed flow. It has not been through the ECO stage, the final stage or
a sign-off run.
