==========================================
Top ECO on the routed database, run 1
==========================================

1 Cause
=======

Run top-signoff-1 found the routed top short of setup by 2.6 ps, of hold
by up to 16.2 ps, of the clock pins' 60 ps slew at 62 registers and of
the 320 ps slew limit at 57 signal pins. The flow's last repair had run
on global-route wires, and the loader's two gated descriptor leaves (76
registers each) stretch along the band.

2 Stage
=======

``make top-eco`` runs ``flow/top/extract.tcl`` and then
``flow/top/eco.tcl`` through the flow's ``run`` target with 12 threads, at
commit 1a512e0. The second script reads the routed and filled database
with the extracted SPEF at both corners, and then:

* buffers clock wires longer than 60 um (``repair_clock_nets``),
* repairs slew and load,
* repairs setup by sizing and threshold swaps only,
* buffers hold with a margin of 8 ps,
* removes the wires of every net whose pins were added, removed, resized
  or moved, and routes again.

The repair's own lines:

.. code-block:: text

   worst slack max -2.6
   worst slack min -13.0
   [INFO RSZ-0048] Inserted 79 buffers in 45 nets.
   [INFO RSZ-0038] Inserted 65 buffers in 74 nets.
   [INFO RSZ-0051] Resized 54 instances: 0 up, 0 up match, 0 down, 54 VT
   [INFO RSZ-0032] Inserted 228 hold buffers.
   Nets to route again: 1598

Detailed routing went over the whole top again and took 55 min. Its
violations went from 6,820 to 718, 511, 112, 65, 66, 3, 2, 2 and 0.

3 Result
========

The ECO made the top much worse. The final stage, with the extracted
wires of the routed ECO and one corner in each session, gives:

.. table:: Routed top before and after ECO run 1

   ============================  ====================  ==================
   Figure                        Before (top-route-2)  After
   ============================  ====================  ==================
   Setup, SS                     -2.6 ps               -200.4 ps
   Hold, SS                      -16.2 ps              -220.9 ps
   Hold, FF                      -13.9 ps              -113.9 ps
   Tile clock pins, SS           318.3 to 372.1 ps     471.8 to 760.9 ps
   Registers, mean, SS           489.3 ps              677.0 ps
   Registers, spread, SS         93.1 ps               344.9 ps
   ============================  ====================  ==================

The cause is ``repair_clock_nets``. It put 79 buffers on 45 clock wires
longer than 60 um, on every level of the tree and on the branches to the
tiles, and so took the tree off balance. Its estimate before routing
showed no harm, because the new clock nets had only placement estimates
there. ``eco.tcl`` no longer calls it. The corrected stage has not been
run, and the long gated leaves of the loader remain to be split by hand.
The second whole sign-off run was started on this database and stopped,
so no record of it exists, and the build folder holds the database of
this ECO until the stage runs again.
