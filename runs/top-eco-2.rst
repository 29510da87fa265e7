==========================================
Top ECO on the routed database, run 2
==========================================

1 Run
=====

The top was built from an empty build folder at commit 9ea7c2a, through
``make top-final`` with 12 threads, after the tile's views (run
tile-signoff-2). Placement, the clock tree and both routing stages gave
the same figures as run top-route-2: -9.7 ps of setup and +10.9 ps of
hold at global route, and -2.6 ps and -13.0 ps on the routed and extracted
database before the ECO. The ECO stage ran in its two passes.

2 Structure pass
================

The pass cut 17 clock leaves, among them six leaves of the loader's
descriptor clocks and six leaves that carry a memory's clock pin, with 24
copies of leaf buffers, and buffered 1,452 tile inputs whose edge was over
150 ps at SS. Detailed routing of the 2,505 changed nets went from 9,537
violations to none. On the extracted result:

.. code-block:: text

   worst slack max -104.3
   worst slack min -36.8
   Worst slew: 56.3 ps at a register clock pin, 279.6 ps at a tile input

The worst clock-pin edge fell from 130.0 ps to 56.3 ps, and the worst tile
input from 662.9 ps to 279.6 ps. The new buffers' own inputs now sat at
the end of the long wires, and 302 of them were over the slew limit.

3 Repair pass and result
========================

The repair inserted 398 buffers in 301 nets, resized 12 cells to a lower
threshold and inserted 103 hold buffers, and it read +5.4 ps of setup and
+8.1 ps of hold. The new nets had no parasitics in that session, so the
figures had no wires. The final stage, with the whole top extracted again:

.. table:: Routed top before and after ECO run 2, extracted

   ============================  ====================  ==================
   Figure                        Before ECO            After ECO
   ============================  ====================  ==================
   Setup, SS                     -2.6 ps               -478.6 ps
   Setup TNS, SS                 -2.6 ps               -57,345.6 ps
   Hold, SS                      -16.2 ps              +6.7 ps
   Hold, FF                      -13.9 ps              -10.0 ps
   Pins over the slew limit, SS  57                    1,042
   Tile clock pins, SS           318.3 to 372.1 ps     320.9 to 370.6 ps
   Registers, mean, SS           489.3 ps              492.4 ps
   Registers, spread, SS         93.1 ps               93.6 ps
   ============================  ====================  ==================

The "before" column is that of run top-route-2, which the rebuilt top
repeats. The worst path runs from a segment node's normalizer register to
a tile through two slew buffers of the repair:

.. code-block:: text

   3   33.7  642.9  257.9 1228.0 ^ wire11830/Y (HB1xp67_ASAP7_75t_L)
   4   28.8  544.2  342.5 1570.5 ^ wire11829/Y (HB1xp67_ASAP7_75t_L)
   1    1.9   41.6  179.4 1749.9 ^ eco_tile_input_32010684/Y (BUFx4_ASAP7_75t_R)
                              -478.6   slack (VIOLATED)

The cause is the cell list of the repair. The flow's own stages leave out
the weak cells (``DONT_USE_CELLS``) in their scripts, but ``eco.tcl`` did
not, so the repair took the smallest hold buffer, HB1xp67, for 389 of its
398 slew buffers and HB4xp67 for its hold buffers. ``eco.tcl`` now sets the
same list before any repair. The clock-leaf cuts held: the clock slew item
of the sign-off is met on this database, and the tree's arrivals are
nearly unchanged.

The whole sign-off run of the top was started on this database and
stopped after three minutes, when the final reports showed the cause, so
no record of it exists.
